# =============================================================================
# dls_model.py   Yurt-DLS reference model
# =============================================================================
#
# Times are plain integers of nanoseconds relative to a phase base that the
# testbench aligns to 2^12 ns, so bucket numbers and modulo-2^32 compares come
# out the same as in the block as long as every difference stays below 2^31.
#
# Parts that depend on the block's own timing are carried as intervals and
# settled by the testbench. The value of now at the order and offset stages is
# taken as any time between the offer and the offer plus the accept allowance
# and the pipeline allowance. A flow entry is taken as surely valid until its
# time has passed and surely cleared 21 us after that, and as either in
# between. From these the model gives the release time after the raise as an
# interval, the clamp as no, yes or either, and the release window as the
# start of the earliest possible bucket and the end of the latest possible
# bucket or the latest possible enqueue. The testbench checks each release
# against that window, takes the horizon flag as observed where the clamp is
# either, and checks that every horizon counter equals the flags it saw.

MASK32     = 0xFFFFFFFF
SATURATION = 3 << 29
NUM_LINKS  = 40
BUCKETS    = 64
PIPE_NS    = 480
SCRUB_NS   = 21000
FREE_TOTAL = 1024


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state & MASK32


class ModelError(Exception):
    pass


class Link:

    def __init__(self):
        self.enable      = False
        self.widths      = {4}
        self.base        = None
        self.settings    = None
        self.byte_time   = None
        self.last_sample = None

    def profile(self):
        return self.settings & 0xF

    def factor(self):
        return (self.settings >> 8) & 0xFF

    def ordered(self):
        return bool((self.settings >> 16) & 1)


class Expect:

    def __init__(self):
        self.discard  = False
        self.draw     = None
        self.sample   = None
        self.corr     = None
        self.delay    = None
        self.release  = None
        self.raised   = None
        self.clamp    = 0
        self.final    = None
        self.window   = None
        self.ordered  = False


class DlsModel:

    def __init__(self):
        self.profiles = [[None] * 32 for _ in range(16)]
        self.links    = [Link() for _ in range(64)]
        self.seed     = None
        self.reset_core()

    # Reset of the core domain

    def reset_core(self):
        self.seed    = None
        self.flows   = {}
        self.enqueue = 0
        self.drop    = 0
        self.horizon = [[0, 0] for _ in range(NUM_LINKS)]
        for link in self.links:
            link.enable = False
            link.widths = {4}
            link.last_sample = None

    # Register writes

    def write(self, addr, data):
        data &= MASK32
        if addr == 0x002:
            self.seed = data if data else 1
        elif 0x100 <= addr < 0x100 + NUM_LINKS:
            link = self.links[addr - 0x100]
            link.enable = bool(data & 1)
            width = (data >> 8) & 0x1F
            if 4 <= width <= 24:
                link.widths = {width}
        elif 0x200 <= addr < 0x200 + NUM_LINKS:
            self.horizon[addr - 0x200] = [0, 0]
        elif 0x400 <= addr < 0x400 + 4 * NUM_LINKS:
            link = self.links[(addr - 0x400) >> 2]
            word = addr & 3
            if word == 0:
                link.base = data
            elif word == 1:
                link.settings = data
            elif word == 2:
                link.byte_time = data & 0xFFFF
            else:
                link.last_sample = data
        elif 0x800 <= addr < 0xA00:
            self.profiles[(addr >> 5) & 0xF][addr & 31] = data

    def allow_widths(self, link, widths):
        self.links[link].widths = set(widths)

    # Delay of one descriptor

    def _sample(self, link, draw):
        points = self.profiles[link.profile()]
        index  = draw >> 27
        frac   = (draw >> 19) & 0xFF
        low    = points[index]
        high   = points[min(index + 1, 31)]
        if low is None or high is None:
            raise ModelError("profile %d point %d not written" % (link.profile(), index))
        return low + (((high - low) * frac) >> 8)

    def _valid_states(self, entry, now_lo, now_hi):
        if entry is None:
            return {False}
        if now_hi <= entry[0]:
            return {True}
        if now_lo > entry[1] + SCRUB_NS:
            return {False}
        return {True, False}

    def descriptor(self, offer, arrival, link_id, flow, length, slack):
        result = Expect()
        now_lo = offer
        now_hi = offer + slack + PIPE_NS

        if link_id >= NUM_LINKS or not self.links[link_id].enable:
            result.discard = True
            self.drop += 1
            return result

        link = self.links[link_id]
        if self.seed is None:
            raise ModelError("seed used before it was written")
        if None in (link.base, link.settings, link.byte_time, link.last_sample):
            raise ModelError("link %d used before its settings were written" % link_id)

        self.seed      = xorshift(self.seed)
        result.draw    = self.seed
        result.sample  = self._sample(link, result.draw)
        last           = link.last_sample
        result.corr    = result.sample + (((last - result.sample) * link.factor()) >> 8)
        link.last_sample = result.corr
        serialization  = (length * link.byte_time) >> 8
        result.delay   = min(link.base + result.corr + serialization, SATURATION)
        result.release = arrival + result.delay
        result.ordered = link.ordered()
        release        = result.release

        # Raise to the flow entry or to now
        raised = [release, release]
        entry  = self.flows.get(flow) if result.ordered else None
        if result.ordered:
            outcomes = []
            for valid in self._valid_states(entry, now_lo, now_hi):
                if valid:
                    outcomes.append((max(release, entry[0]), max(release, entry[1])))
                else:
                    outcomes.append((max(release, now_lo), max(release, now_hi)))
            raised = [min(o[0] for o in outcomes), max(o[1] for o in outcomes)]
        result.raised = tuple(raised)

        # Horizon clamp and release window over every width in force
        window  = None
        clamps  = set()
        finals  = []
        for width in link.widths:
            dist_min = (raised[0] >> width) - (now_hi >> width)
            dist_max = (raised[1] >> width) - (now_lo >> width)
            if dist_min > BUCKETS - 1:
                outcome = {1}
            elif dist_max <= BUCKETS - 1:
                outcome = {0}
            else:
                outcome = {0, 1}
            clamps |= outcome
            low_r, high_r = raised
            if 1 in outcome:
                clamp_lo = ((now_lo >> width) + BUCKETS - 1) << width
                clamp_hi = ((now_hi >> width) + BUCKETS - 1) << width
                finals.append((clamp_lo, clamp_hi))
                if outcome == {1}:
                    low_r, high_r = clamp_lo, clamp_hi
                else:
                    low_r, high_r = min(low_r, clamp_lo), max(high_r, clamp_hi)
            if 0 in outcome:
                finals.append((raised[0], min(raised[1], ((now_hi >> width) + BUCKETS) << width)))
            start = (low_r >> width) << width
            end   = max(((high_r >> width) + 1) << width, now_hi)
            if window is None:
                window = [start, end]
            else:
                window = [min(window[0], start), max(window[1], end)]
        result.clamp  = 2 if clamps == {0, 1} else clamps.pop()
        result.final  = (min(f[0] for f in finals), max(f[1] for f in finals))
        result.window = tuple(window)

        if result.clamp == 1:
            self.horizon[link_id][0] += 1
            self.horizon[link_id][1] += 1
        elif result.clamp == 2:
            self.horizon[link_id][1] += 1

        # Flow write-back, never lowering a valid entry
        if result.ordered:
            states = self._valid_states(entry, now_lo, now_hi)
            low, high = result.final
            if states == {True}:
                self.flows[flow] = (max(low, entry[0]), max(high, entry[1]))
            elif states == {False}:
                self.flows[flow] = (low, high)
            else:
                self.flows[flow] = (low, max(high, entry[1]))

        self.enqueue += 1
        return result

    def horizon_range(self):
        return (sum(h[0] for h in self.horizon), sum(h[1] for h in self.horizon))
