#!/usr/bin/env python3
# =============================================================================
# gen_cases.py   Testbench scripts from the reference model
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dls_model import DlsModel, MASK32, NUM_LINKS  # noqa: E402

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

# Words that the testbench reads from one script
SCRIPT_DEPTH = 8192

# Script operation codes
OP_DESC       = 0x01
OP_WAIT_TOD   = 0x03
OP_READY      = 0x04
OP_WRITE      = 0x05
OP_READ       = 0x06
OP_COUNTERS   = 0x07
OP_DRAIN      = 0x08
OP_RESET_CORE = 0x09
OP_RESET_CFG  = 0x0A
OP_UPPER      = 0x0B
OP_BACKGROUND = 0x0C
OP_FIGURES    = 0x0D
OP_SYNC       = 0x0F
OP_TOD_OFFSET = 0x10
OP_SWEEP_CFG  = 0x11
OP_SWEEP_CORE = 0x12
OP_SWEEP_BOTH = 0x13
OP_WRITE_AT   = 0x14
OP_CALIBRATE  = 0x15
OP_END        = 0x16
OP_STALL      = 0x17
OP_WRAP       = 0x18
OP_INIT_RESET = 0x19
OP_RATE       = 0x1A
OP_PROMPT     = 0x1B
OP_FIRST_ACK  = 0x1C
OP_IDLE       = 0x1D

# Register addresses
ID            = 0x000
STATUS        = 0x001
SEED          = 0x002
ENQUEUE_COUNT = 0x003
RELEASE_COUNT = 0x004
DROP_COUNT    = 0x005
FREE_COUNT    = 0x006


def link_ctrl(n):
    return 0x100 + n


def horizon_count(n):
    return 0x200 + n


def base_delay(n):
    return 0x400 + 4 * n


def settings(n):
    return 0x401 + 4 * n


def byte_time(n):
    return 0x402 + 4 * n


def last_sample(n):
    return 0x403 + 4 * n


def profile_point(p, i):
    return 0x800 + 32 * p + i


def ctrl_word(enable, width):
    return (width << 8) | int(enable)


def settings_word(profile, factor, ordered):
    return profile | (factor << 8) | (int(ordered) << 16)


# Profiles
def profile_ramp(step, offset=0):
    return [offset + step * i for i in range(32)]


PROFILE_JITTER = profile_ramp(1)
PROFILE_WIDE   = profile_ramp(200)
PROFILE_FALL   = [5000 - 150 * i for i in range(32)]
PROFILE_ZERO   = [0] * 32
PROFILE_4K     = [4096] * 32


class Script:

    def __init__(self, name, title):
        self.name    = name
        self.title   = title
        self.words   = []
        self.model   = DlsModel()
        self.handle  = 1
        self.synced  = False
        self.random  = random.Random(name)

    # Encoding
    def op(self, code, small=0, a=0, b=0, c=0, d=0, e=0, data=0):
        word = (code << 248) | ((small & 0xFF) << 240)
        word |= (a & MASK32) << 208
        word |= (b & MASK32) << 176
        word |= (c & MASK32) << 144
        word |= (d & MASK32) << 112
        word |= (e & MASK32) << 80
        word |= data & ((1 << 80) - 1)
        self.words.append(word)

    # Time and reset
    def tod_offset(self, value):
        self.op(OP_TOD_OFFSET, a=value)

    def init_reset(self, core_ps, cfg_ps):
        self.op(OP_INIT_RESET, a=core_ps, b=cfg_ps)

    def sync(self, align=12, margin=200):
        if self.synced:
            raise SystemExit("%s: second sync without a core reset" % self.name)
        self.synced = True
        self.op(OP_SYNC, a=align, b=margin)

    def wait_tod(self, time):
        self.op(OP_WAIT_TOD, a=time)

    def ready(self, mode, chance=256):
        self.op(OP_READY, small=mode, a=chance)

    def upper(self, enable, allowance=0):
        self.op(OP_UPPER, small=int(enable), a=allowance)

    # Register port
    def write(self, addr, data):
        self.model.write(addr, data)
        self.op(OP_WRITE, a=addr, b=data)

    def read(self, addr, expect, mask=MASK32):
        self.op(OP_READ, a=addr, b=expect, c=mask)

    def write_at(self, time, addr, data):
        self.op(OP_WRITE_AT, a=addr, b=data, c=time)

    # Configuration
    def profiles(self, table):
        for index, points in table.items():
            for i, value in enumerate(points):
                self.write(profile_point(index, i), value)

    def link(self, n, width, base, profile, factor=0, ordered=False, per_byte=0,
             last=0, enable=True):
        self.write(base_delay(n), base)
        self.write(settings(n), settings_word(profile, factor, ordered))
        self.write(byte_time(n), per_byte)
        self.write(last_sample(n), last)
        self.write(link_ctrl(n), ctrl_word(enable, width))

    # Descriptors
    # The testbench checks the acceptance against allowance, which defaults
    # to the slack that the model assumes. A larger allowance is given only
    # where a late acceptance changes nothing but the latest release, which
    # the testbench already takes from the acceptance itself.
    def desc(self, offer, link, flow, length, arrival=None, slack=200, wait=True, strict=False,
             allowance=None, in_order=False):
        if arrival is None:
            arrival = offer
        if allowance is None:
            allowance = slack
        handle = self.handle
        self.handle += 1
        result = self.model.descriptor(offer, arrival, link, flow, length, slack)
        if strict and result.clamp == 2:
            raise SystemExit("%s: clamp of handle %d depends on timing" % (self.name, handle))
        ordered = result.ordered or in_order
        flags = int(wait) | (int(ordered) << 1) | (int(result.discard) << 2)
        flags |= result.clamp << 3
        low, high = (0, 0) if result.discard else result.window
        data = ((arrival & MASK32) << 48) | (link << 42) | (flow << 33)
        data |= (length << 19) | handle
        self.op(OP_DESC, small=flags, a=allowance, b=offer, c=low, d=high, data=data)
        return result

    # Checks
    def state(self, links):
        self.read(SEED, self.model.seed)
        for n in links:
            self.read(last_sample(n), self.model.links[n].last_sample)

    def drain(self, timeout_us=200):
        self.op(OP_DRAIN, a=timeout_us)

    def counters(self, final=True):
        low, high = self.model.horizon_range()
        self.op(OP_COUNTERS, small=int(final), a=self.model.enqueue, b=self.model.drop,
                c=low, d=high)

    def reset_core(self, cycles, offset_ps=3100):
        self.op(OP_RESET_CORE, a=cycles, b=offset_ps)
        self.model.reset_core()
        self.synced = False

    def end(self):
        self.op(OP_END)

    def save(self):
        if len(self.words) > SCRIPT_DEPTH:
            raise SystemExit("%s: %d words, the testbench holds %d" % (self.name, len(self.words), SCRIPT_DEPTH))
        os.makedirs(CASE_DIR, exist_ok=True)
        path = os.path.join(CASE_DIR, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// %s.hex   generated by model/gen_cases.py, do not edit\n" % self.name)
            out.write("// %s\n" % self.title)
            for word in self.words:
                out.write("%064x\n" % word)
        return path


# =============================================================================
# Sustained workload
# =============================================================================

def run_workload():
    script = Script("workload", "sustained workload, one descriptor offered every cycle")
    rng    = script.random
    script.tod_offset(0x10000000)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_JITTER, 1: profile_ramp(2)})
    script.write(SEED, 0x2545F491)
    active = list(range(NUM_LINKS - 1))
    spare  = NUM_LINKS - 1
    for n in active:
        script.link(n, width=4, base=600 + 8 * (n % 4), profile=n % 2,
                    factor=(n * 37) % 256, ordered=(n % 3 == 0), per_byte=8,
                    last=16 + n)
    script.op(OP_CALIBRATE, a=base_delay(5), b=600 + 8 * (5 % 4))
    script.op(OP_BACKGROUND, small=1, a=base_delay(5), b=600 + 8 * (5 % 4),
              c=base_delay(spare))
    script.upper(True, 400)
    script.sync()
    count = 3000
    order = []
    for index in range(count):
        if not order:
            order = active[:]
            rng.shuffle(order)
        link   = order.pop()
        flow   = rng.randrange(64)
        length = rng.randrange(64, 1519)
        offer  = (index * 384) // 10
        script.desc(offer, link, flow, length, slack=100, wait=(index == 0))
    script.drain()
    script.op(OP_BACKGROUND, small=0)
    script.op(OP_FIGURES, small=1)
    script.counters()
    script.state(active)
    script.end()
    return script


# =============================================================================
# Core reset alone in mid-traffic
# =============================================================================

def configure_reset_links(script):
    script.write(SEED, 0x1234567)
    for n in range(8):
        script.link(n, width=(6, 8, 10)[n % 3], base=1000 + 250 * n,
                    profile=n % 2, factor=64, ordered=(n % 2 == 1), per_byte=20,
                    last=500)


def traffic(script, start, stop, spacing, links, flows=32, slack=200, lengths=(64, 1518)):
    rng  = script.random
    time = start
    while time < stop:
        link   = rng.choice(links)
        flow   = rng.randrange(flows)
        length = rng.randrange(lengths[0], lengths[1] + 1)
        script.desc(time, link, flow, length, slack=slack)
        time += spacing


def run_reset_core():
    script = Script("reset_core", "rst_core_n alone in mid-traffic")
    script.tod_offset(0x20000000)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_WIDE, 1: PROFILE_FALL, 2: PROFILE_ZERO})
    configure_reset_links(script)
    script.link(8, width=12, base=200000, profile=2, ordered=True)
    script.upper(True, 400)
    script.sync()

    # Far flow entries that the reset must forget
    for index in range(4):
        script.desc(100 + 50 * index, 8, 0x155, 64)
    traffic(script, 400, 10000, 150, list(range(8)))
    script.wait_tod(10000)
    script.reset_core(20)

    # First cycle after the reset: a descriptor and a register access
    script.desc(10000, 0, 3, 100, slack=2000, wait=False)
    script.write(SEED, 0x0BADF00D)
    script.read(SEED, 0x0BADF00D)
    script.read(DROP_COUNT, 1)

    configure_reset_links(script)
    script.link(9, width=4, base=300, profile=2, ordered=True)
    script.read(link_ctrl(9), ctrl_word(True, 4), 0x1F01)
    script.sync()
    for index in range(8):
        script.desc(200 + 300 * index, 9, 0x155, 64, slack=200, strict=True)
    traffic(script, 2600, 9000, 150, list(range(10)))
    script.drain()
    script.counters()
    script.end()
    return script


# =============================================================================
# Register port reset alone in mid-traffic
# =============================================================================

def run_reset_cfg():
    script = Script("reset_cfg", "rst_cfg_n alone in mid-traffic")
    script.tod_offset(0x30000000)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_WIDE, 1: PROFILE_FALL})
    configure_reset_links(script)
    script.op(OP_BACKGROUND, small=1, a=base_delay(2), b=1000 + 250 * 2,
              c=base_delay(NUM_LINKS - 1))
    script.upper(True, 400)
    script.sync()
    traffic(script, 200, 16000, 120, list(range(8)))
    script.wait_tod(7000)
    script.op(OP_RESET_CFG, small=1, a=10)

    # First cycle after the reset
    script.read(SEED, 0, 0)
    script.read(ID, 0x444C0000 + NUM_LINKS)
    script.read(base_delay(3), 1000 + 250 * 3)
    script.drain()
    script.counters()
    script.op(OP_FIRST_ACK, small=1, a=2, b=1)
    script.end()
    return script


# =============================================================================
# Minimum resets from a random start state
# =============================================================================

def run_reset_min():
    script = Script("reset_min", "minimum reset lengths, random start, handshake sweeps")
    script.tod_offset(0x40000000)
    script.init_reset(76800, 80000)
    script.read(ID, 0x444C0000 + NUM_LINKS)
    script.read(FREE_COUNT, 1024)
    script.read(ENQUEUE_COUNT, 0)
    script.profiles({0: PROFILE_WIDE})
    script.write(SEED, 99)
    script.link(0, width=8, base=500, profile=0, factor=32, ordered=True)
    script.link(1, width=6, base=300, profile=0, ordered=True)
    script.upper(True, 400)
    script.sync()
    rng = script.random
    for index in range(96):
        script.desc(100 + 70 * index, index % 2, rng.randrange(512), 64)
    script.drain()
    script.counters()

    # Sweeps over one handshake
    script.write(SEED, 0x600DCAFE)
    script.op(OP_SWEEP_CFG, a=base_delay(0), b=500, c=link_ctrl(9))
    script.op(OP_SWEEP_CORE, a=link_ctrl(3))
    script.op(OP_SWEEP_BOTH, a=link_ctrl(4))
    script.op(OP_FIRST_ACK, a=12)
    script.model.reset_core()
    script.synced = False

    # Traffic after the last reset
    script.read(FREE_COUNT, 1024)
    script.write(SEED, 7)
    script.link(0, width=8, base=500, profile=0, factor=32, ordered=True)
    script.link(1, width=6, base=300, profile=0, ordered=True)
    script.sync()
    for index in range(64):
        script.desc(100 + 70 * index, index % 2, rng.randrange(512), 64)
    script.drain()
    script.counters()
    script.op(OP_FIRST_ACK, small=1, a=13, b=12)
    script.end()
    return script


# =============================================================================
# Register map, width refusal and the width race
# =============================================================================

def run_regs():
    script = Script("regs", "register map, width refusal, width write racing an enqueue")
    script.tod_offset(0x50000000)
    script.init_reset(200000, 200000)
    full = MASK32

    script.read(ID, 0x444C0000 + NUM_LINKS)
    script.read(STATUS, 0, 1)
    for addr in (ENQUEUE_COUNT, RELEASE_COUNT, DROP_COUNT):
        script.read(addr, 0)
    script.read(FREE_COUNT, 1024)
    for n in range(NUM_LINKS):
        script.read(link_ctrl(n), 0x400, 0x1F01)
        script.read(horizon_count(n), 0)

    # Seed
    script.write(SEED, 0)
    script.read(SEED, 1)
    script.write(SEED, 0xDEADBEEF)
    script.read(SEED, 0xDEADBEEF)

    # Read-only registers ignore writes
    for addr, value in ((ID, 0x444C0000 + NUM_LINKS), (ENQUEUE_COUNT, 0),
                        (RELEASE_COUNT, 0), (DROP_COUNT, 0), (FREE_COUNT, 1024)):
        script.op(OP_WRITE, a=addr, b=0x5A5A5A5A)
        script.read(addr, value)
    script.op(OP_WRITE, a=STATUS, b=1)
    script.read(STATUS, 0, 1)

    # Unlisted addresses and links past NUM_LINKS
    for addr in (0x007, 0x0FF, 0x100 + NUM_LINKS, 0x1FF, 0x200 + NUM_LINKS, 0x3FF,
                 base_delay(NUM_LINKS), last_sample(63), 0x7FF, 0xA00, 0xFFF):
        script.op(OP_WRITE, a=addr, b=full)
        script.read(addr, 0)

    # Link settings words
    patterns = (0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFFF, 0x00000000, 0x80000001)
    for n in (0, 17, NUM_LINKS - 1):
        for pattern in patterns:
            value = pattern ^ (n * 0x01010101)
            script.write(base_delay(n), value)
            script.write(settings(n), value)
            script.write(byte_time(n), value)
            script.write(last_sample(n), value)
            script.read(base_delay(n), value)
            script.read(settings(n), value, 0x1FF0F)
            script.read(byte_time(n), value, 0xFFFF)
            script.read(last_sample(n), value)

    # Profiles
    def point_value(p, i):
        return (p << 24) | (i << 16) | (0x1234 ^ (p * 0x1111))

    for p in range(16):
        for i in (0, 31):
            script.write(profile_point(p, i), point_value(p, i))
    for i in range(1, 31):
        script.write(profile_point(3, i), point_value(3, i))
    for p in range(16):
        script.read(profile_point(p, 0), point_value(p, 0))
        script.read(profile_point(p, 31), point_value(p, 31))
    for i in range(1, 31):
        script.read(profile_point(3, i), point_value(3, i))

    # Widths out of range are refused and keep the enable
    script.write(link_ctrl(7), ctrl_word(True, 9))
    script.read(STATUS, 0, 1)
    script.write(link_ctrl(7), ctrl_word(False, 3))
    script.read(STATUS, 1, 1)
    script.read(link_ctrl(7), ctrl_word(False, 9), 0x1F01)
    script.write(link_ctrl(7), ctrl_word(True, 25))
    script.read(STATUS, 1, 1)
    script.read(link_ctrl(7), ctrl_word(True, 9), 0x1F01)
    script.write(link_ctrl(7), ctrl_word(True, 9))
    script.read(STATUS, 0, 1)
    script.write(link_ctrl(7), ctrl_word(False, 24))
    script.read(STATUS, 0, 1)
    script.read(link_ctrl(7), ctrl_word(False, 24), 0x1F01)
    script.write(link_ctrl(7), ctrl_word(False, 4))

    # Traffic links
    script.profiles({0: PROFILE_ZERO})
    script.write(SEED, 5)
    script.link(2, width=4, base=5000, profile=0)
    script.link(5, width=10, base=30000, profile=0)
    script.link(6, width=4, base=600, profile=0)
    script.link(8, width=6, base=700, profile=0, ordered=True)
    script.upper(True, 400)
    script.sync()

    # Horizon counter and its clear
    for index in range(3):
        script.desc(100 + 100 * index, 2, 9, 64)
    script.drain()
    script.read(horizon_count(2), 3)
    script.write(horizon_count(2), 0)
    script.read(horizon_count(2), 0)

    # Width refused while occupied, taken once empty
    script.wait_tod(8000)
    script.desc(8000, 5, 1, 64)
    script.wait_tod(9000)
    script.op(OP_WRITE, a=link_ctrl(5), b=ctrl_word(True, 6))
    script.read(STATUS, 1, 1)
    script.read(link_ctrl(5), ctrl_word(True, 10), 0x1F01)
    script.drain()
    script.write(link_ctrl(5), ctrl_word(True, 6))
    script.read(STATUS, 0, 1)
    script.read(link_ctrl(5), ctrl_word(True, 6), 0x1F01)

    # Width write racing an enqueue on link 6
    script.model.allow_widths(6, (4, 6))
    start = 48000
    script.wait_tod(start - 1000)
    for trial in range(64):
        offer = start + 1310 * trial
        width = 6 if trial % 2 == 0 else 4
        script.write_at(offer - 150 + 7 * trial, link_ctrl(6), ctrl_word(True, width))
        script.desc(offer, 6, 3, 64 + trial)
        script.desc(offer + 40, 8, 4, 64)
        script.wait_tod(offer + 1000)
    script.drain()
    script.counters()
    script.state((2, 5, 6, 8))
    script.end()
    return script


# =============================================================================
# Flow order, scrub and shared hashes
# =============================================================================

def run_order():
    script = Script("order", "flow order, raise to now, shared hashes, late joins")
    rng    = script.random
    script.tod_offset(0x60000000)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_ZERO, 1: PROFILE_WIDE, 2: PROFILE_FALL})
    script.write(SEED, 0xC0FFEE)
    script.link(0, width=10, base=0, profile=0, ordered=True)
    script.link(1, width=4, base=0, profile=0, ordered=True)
    script.link(2, width=10, base=0, profile=0)
    script.link(3, width=4, base=500, profile=0)
    script.link(4, width=5, base=500, profile=0, ordered=True)
    script.link(5, width=8, base=3000, profile=0)
    script.link(6, width=10, base=0, profile=0, ordered=True)
    script.link(7, width=10, base=2000, profile=1, factor=100, ordered=True, per_byte=50)
    script.link(9, width=4, base=300, profile=2, factor=200, ordered=True, per_byte=10)
    script.link(10, width=8, base=1000, profile=1, ordered=False, per_byte=30)
    script.upper(True, 400)
    script.sync()

    # Three descriptors in one bucket, engine idle
    start = 1000
    offer = start + (8 - (start + 3000)) % 256
    for index in range(3):
        script.desc(offer + 40 * index, 5, 0x20 + index, 100 + index, strict=True)
    script.wait_tod(offer + 5000)

    # Hash shared by two ordered links of different horizons
    t = 10000
    script.desc(t, 0, 0x33, 500, arrival=t + 30000, strict=True)
    script.desc(t + 200, 1, 0x33, 501, arrival=t + 400, strict=True)
    script.desc(t + 400, 2, 0x33, 502, arrival=t + 500, strict=True)
    script.desc(t + 600, 0, 0x33, 503, arrival=t + 2600, strict=True)
    script.wait_tod(t + 33000)

    # Raise to now after the scrub has cleared the flow entry. Twelve other
    # flows in consecutive buckets keep the cursor behind while releases are
    # held, so an unraised descriptor would overtake its flow.
    t = 46000
    script.ready(0)
    script.upper(False)
    for index in range(12):
        script.desc(t + 100 * index, 6, 0x101 + index, 600 + index,
                    arrival=t + 1500 + 1024 * index)
    script.desc(t + 1300, 6, 0x44, 620, arrival=t + 21000, strict=True)
    script.desc(t + 45000, 6, 0x44, 621, arrival=t + 16000, strict=True)
    script.wait_tod(t + 46500)
    script.ready(1)
    script.drain()
    script.upper(True, 400)

    # Late descriptors racing the cursor
    t = 98000
    script.wait_tod(t)
    for index in range(160):
        offer = t + 110 * index
        link  = 3 if index % 2 == 0 else 4
        script.desc(offer, link, rng.randrange(8), 64, arrival=offer - 3000, slack=60)
    script.drain()

    # Ordered traffic with shared flows
    t = 120000
    script.wait_tod(t)
    time = t
    for index in range(300):
        link = rng.choice((0, 6, 7, 9, 9, 1, 2, 10, 11, 50))
        flow = rng.randrange(12)
        arrival = time - rng.choice((0, 0, 0, 200, 2000))
        script.desc(time, link, flow, rng.randrange(64, 1519), arrival=arrival)
        time += rng.choice((60, 90, 150))
    script.drain()
    script.counters()
    script.state((0, 1, 2, 3, 4, 5, 6, 7, 9, 10))
    script.end()
    return script


# =============================================================================
# Horizon, lagging cursor and delay saturation
# =============================================================================

def run_horizon():
    script = Script("horizon", "jumbo and clamped appends, lagging cursor, saturation")
    script.tod_offset(0x70000000)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_ZERO, 1: PROFILE_4K})
    script.write(SEED, 0xFACE)
    script.link(0, width=10, base=0, profile=0)
    script.link(1, width=6, base=0, profile=0)
    script.link(2, width=4, base=0, profile=0)
    script.link(3, width=8, base=MASK32, profile=1)
    script.link(4, width=8, base=MASK32, profile=1, ordered=True)
    script.link(5, width=8, base=2000, profile=0, ordered=True)
    script.link(6, width=8, base=MASK32, profile=1, per_byte=0xFFFF)
    script.upper(True, 400)
    script.sync()

    # Jumbo and clamped descriptors appended into one bucket
    t = 4096 + 10
    horizon_bucket = ((t >> 10) + 63) << 10
    lengths = (9000, 64, 9000, 1500, 9000, 9000, 60, 9000, 9000, 128)
    for index, length in enumerate(lengths):
        if index % 3 == 1:
            arrival = horizon_bucket + 100 + index
        else:
            arrival = t + 200000
        script.desc(t + 40 * index, 0, 0x10 + index, length, arrival=arrival, slack=100,
                    strict=True)

    # Saturated delays
    t = 8192
    script.desc(t, 3, 1, 64, strict=True)
    script.desc(t + 100, 6, 2, 9000, strict=True)
    script.desc(t + 200, 5, 0x77, 64, arrival=t + 200, strict=True)
    script.desc(t + 500, 4, 0x77, 64, arrival=t + 3200, strict=True)

    # Lagging cursor on link 1
    t = 16384
    script.wait_tod(t - 200)
    script.ready(0)
    script.upper(False)
    for index in range(5):
        script.desc(t + 20 * index, 1, 0x50 + index, 64, arrival=t + 300 + 100 * index)
    script.desc(t + 3000, 1, 0x60, 64, arrival=t + 6000, strict=True)
    script.wait_tod(t + 4000)
    script.ready(1)
    script.wait_tod(t + 12000)

    # Long back-pressure with small buckets on link 2
    t = 40960
    script.wait_tod(t - 200)
    script.ready(0)
    for index in range(5):
        script.desc(t + 20 * index, 2, 0x70 + index, 64, arrival=t + 100 + 30 * index)
    script.desc(t + 6000, 2, 0x7F, 64, arrival=t + 6500, strict=True)
    script.wait_tod(t + 6100)
    script.ready(1)
    script.drain()
    script.counters()
    script.state(range(7))
    script.end()
    return script


# =============================================================================
# Time base wrap with back-pressure
# =============================================================================

def run_wrap():
    script = Script("wrap", "time base wrap, ordered flows, random back-pressure")
    rng    = script.random
    script.tod_offset((1 << 32) - 40000)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_WIDE, 1: PROFILE_FALL})
    script.write(SEED, 0xA11CE)
    script.link(0, width=4, base=200, profile=1, factor=50, ordered=True, per_byte=12)
    script.link(1, width=6, base=800, profile=0, factor=150, ordered=True, per_byte=3)
    script.link(2, width=8, base=2000, profile=0, ordered=False)
    script.link(3, width=12, base=9000, profile=1, ordered=True)
    script.link(4, width=4, base=1200, profile=0, ordered=False)
    script.upper(False)
    script.op(OP_WRAP, small=0)
    script.sync()
    script.ready(2, 200)
    time = 0
    for index in range(420):
        link = rng.choice((0, 0, 1, 1, 2, 3, 4))
        flow = rng.randrange(24)
        arrival = time - rng.choice((0, 0, 0, 300))
        script.desc(time, link, flow, rng.randrange(64, 1519), arrival=arrival, slack=400)
        time += rng.choice((50, 70, 100))
    script.drain()
    script.ready(1)
    script.op(OP_WRAP, small=1)
    script.counters()
    script.state(range(5))
    script.end()
    return script


# =============================================================================
# Store full at a long delay
# =============================================================================

def run_store():
    script = Script("store", "store full at a long delay, back-pressure on ingress")
    rng    = script.random
    script.tod_offset(0x08000000)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_JITTER})
    script.write(SEED, 0x5EED)
    for n in range(4):
        script.link(n, width=10, base=42000 + 16 * n, profile=0, per_byte=4)
    script.upper(False)
    script.sync()
    script.op(OP_STALL, small=0)
    count = 1150
    for index in range(count):
        offer = (index * 384) // 10
        script.desc(offer, index % 4, rng.randrange(512), rng.randrange(64, 1519),
                    slack=100000, wait=(index == 0))
    script.wait_tod(40300)
    script.read(FREE_COUNT, 0)
    script.drain()
    script.op(OP_STALL, small=1, a=100)
    script.counters()
    script.state(range(4))
    script.end()
    return script


# =============================================================================
# Every link: reload after reset, late joins, back-to-back flows, wrapped
# buckets behind a lagging cursor, release bursts and clamps
# =============================================================================

def wrap_plan(link):
    # Cursor slot and two buckets of the next revolution behind it. Link 2
    # puts them in 40..43 and 44..47, and link 25 holds its cursor at a slot
    # with bit 4 set above an empty slot.
    cursor = 20 + (link * 11) % 44
    first  = (link * 7) % (cursor - 10)
    second = first + 2 + link % (cursor - 6 - first)
    if link == 2:
        cursor, first, second = 50, 41, 45
    if link == 25:
        cursor, first, second = 53, 30, 33
    return cursor, first, second


def run_links():
    script = Script("links", "every link: reset reload, late joins, flow bursts, wrapped buckets, clamps")
    rng    = script.random
    links  = list(range(NUM_LINKS))

    # The reset ends with now in slot 31 of a 16 ns wheel, so a cursor left
    # at slot 0 would release half a revolution late.
    script.tod_offset(0x0A000000 + 0x130)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_ZERO, 1: PROFILE_WIDE})
    script.write(SEED, 0x51DE5)

    # Width 4 is the reset width, so these writes load no cursor
    for n in links:
        script.link(n, width=4, base=500 + 7 * n, profile=0, per_byte=0)
    script.upper(True, 100)
    script.sync()
    time = 300
    for index in range(2 * NUM_LINKS):
        link = index % NUM_LINKS
        script.desc(time, link, 0x100 + link, rng.randrange(16384), strict=True)
        time += 230
    script.drain()
    script.counters(final=False)

    # Late descriptors racing the cursor of every link
    script.upper(True, 400)
    start = time + 12000
    script.wait_tod(start - 500)
    for index in range(4 * NUM_LINKS):
        offer = start + 110 * index
        link  = (index * 7) % NUM_LINKS
        script.desc(offer, link, 0x20 + index % 8, rng.randrange(16384),
                    arrival=offer - 3000, slack=60)
    script.drain()
    time = start + 110 * 4 * NUM_LINKS

    # Descriptors of one flow back to back on ordered links, with delays
    # spread over 6 us, so most need the raise against the one before
    for n in links:
        script.link(n, width=7, base=300, profile=1, ordered=True, per_byte=0)
    start = (time + 45000) & ~1023
    script.wait_tod(start - 500)
    offer = start
    for _ in range(60):
        link = rng.randrange(NUM_LINKS)
        flow = rng.randrange(512)
        for index in range(4):
            script.desc(offer, link, flow, rng.randrange(16384), slack=300,
                        wait=(index == 0))
            offer += 40
        offer += 60
    script.drain()
    script.counters(final=False)

    # Wrapped buckets behind a lagging cursor, one link at a time. Three
    # buckets before bucket A fill the release engine while releases are
    # held, the cursor stops at A and two buckets of the next revolution go
    # in behind it. All are one flow, so they must leave in
    # bucket order once releases resume.
    for n in links:
        script.link(n, width=4, base=0, profile=0, ordered=True, per_byte=0)
    script.upper(False)
    start = (offer + 55000) & ~1023
    for n in links:
        base = start + 4096 * n
        cursor, first, second = wrap_plan(n)
        flow = 0x180 + n
        script.wait_tod(base - 900)
        script.ready(0)
        times = [base + 16 * (cursor - 3) + 2] * 3 + [base + 16 * (cursor - 2) + 2,
                 base + 16 * (cursor - 1) + 2, base + 16 * cursor + 2]
        for index, release in enumerate(times):
            offer = max(release - 700, base - 800) + 20 * index
            script.desc(offer, n, flow, 64 + index, arrival=release, slack=100, wait=True)
        for index, slot in enumerate((first, second)):
            release = base + 1024 + 16 * slot + 2
            offer   = base + 16 * cursor + 200 + 40 * index
            script.desc(offer, n, flow, 100 + index, arrival=release, slack=100, wait=True)
        script.wait_tod(base + 1024 + 16 * second + 40)
        script.ready(1)
    script.drain()
    script.counters(final=False)

    # Release burst: one descriptor in each of three buckets of every link,
    # all due while releases are held, must leave at one every two cycles
    for n in links:
        script.link(n, width=7, base=0, profile=0, per_byte=0)
    start = (start + 4096 * NUM_LINKS + 55000) & ~1023
    script.wait_tod(start - 5400)
    script.ready(0)
    offer = start - 5200
    for round_index in range(3):
        for n in links:
            release = start + 128 * (4 * round_index + n % 4) + 2
            script.desc(offer, n, 0x40 + n, 64, arrival=release, slack=200, wait=True)
            offer += 40
    script.wait_tod(start + 1700)
    script.op(OP_RATE, small=0)
    script.ready(1)
    script.drain()
    script.op(OP_RATE, small=1, a=210, b=8)
    script.counters()

    # Clamps on every link at widths 4 to 24, read back from every horizon
    # counter. Link 11 (s = 15) shares its flow with the clamp of link 12
    # (s = 16), so its raise to that clamped time lies past its own horizon.
    for n in links:
        script.write(horizon_count(n), 0)
    for n in links:
        width = 4 + n % 21
        script.link(n, width=width, base=(300 if n == 11 else MASK32), profile=0,
                    ordered=True)
    start = (start + 75000) & ~4095
    script.wait_tod(start)
    offer = start + 100
    for n in links:
        if n == 11:
            continue
        script.desc(offer, n, 0x1C0 + n, rng.randrange(16384), strict=True)
        offer += 60
    script.desc(offer + 200, 11, 0x1C0 + 12, 64, strict=True)
    offer += 400
    for n in (4, 9, 12):
        script.desc(offer, n, 0x1C0 + n, 64, strict=True)
        offer += 60
    script.wait_tod(offer + 1000)
    for n in links:
        low, high = script.model.horizon[n]
        if low != high:
            raise SystemExit("links: clamp count of link %d depends on timing" % n)
        script.read(horizon_count(n), low)
    script.read(ENQUEUE_COUNT, script.model.enqueue)

    # The clamped descriptors lie up to 1 s ahead, so a core reset drops them
    script.reset_core(8, 3100)
    script.read(FREE_COUNT, 1024)
    script.read(ENQUEUE_COUNT, 0)
    for n in (0, 15, 39):
        script.read(horizon_count(n), 0)
    script.end()
    return script


# =============================================================================
# First release of a due bucket without contention
# =============================================================================

# Descriptors are offered this long before the first bucket of a trial
# starts, which keeps a second bucket of the trial inside the 16 ns horizon
# and leaves both enqueues done well ahead.
PROMPT_LEAD    = 700
PROMPT_SLACK   = 100
PROMPT_GAP     = 300
PROMPT_QUIET   = 500
PROMPT_CYCLES  = 6


def prompt_width(link):
    return 4 + link % 5


def prompt_start(earliest, width, slot):
    # First bucket start at or after earliest that lies in the given slot.
    # The phase base is aligned to 2^14 ns, so slots are known up to s = 8.
    size  = 1 << width
    start = (earliest + size - 1) & ~(size - 1)
    start += (((slot - (start >> width)) % 64) << width)
    return start


def prompt_clear(starts, offers, reserved, accepted):
    # Bucket starts stay apart, and no offer of one bucket can still be in
    # the pipeline when another bucket becomes due
    for start in starts:
        for other in reserved:
            if abs(start - other) < PROMPT_GAP:
                return False
        for offer in accepted:
            if offer + PROMPT_SLACK > start - PROMPT_QUIET and offer < start + 100:
                return False
    for index, offer in enumerate(offers):
        others = reserved + starts[:index] + starts[index + 1:]
        for other in others:
            if offer + PROMPT_SLACK > other - PROMPT_QUIET and offer < other + 100:
                return False
        for other in accepted + offers[:index]:
            if abs(offer - other) < 60:
                return False
    return True


def prompt_plan():
    # Two trials on every link, putting the due slot at 56..63 and 0..31, and
    # at 32..63 and 0..7, so the wrap is met twice on every width. Each trial
    # also fills a later slot of the link, which is checked in its turn, and
    # at s = 8 a slot six behind the due slot, of the next revolution.
    trials = []
    for round_index in range(2):
        for n in range(NUM_LINKS):
            slot  = (56 + n) % 64 if round_index == 0 else (32 + n) % 64
            width = prompt_width(n)
            ahead = -(-PROMPT_GAP >> width) + (3 * n + round_index) % (4 if width == 4 else 10)
            trials.append((n, width, slot, ahead, width == 8))
    reserved = []
    accepted = []
    plan     = []
    for n, width, slot, ahead, behind in trials:
        candidate = 2000
        while True:
            start  = prompt_start(candidate, width, slot)
            later  = start + (ahead << width)
            starts = [start, later]
            offers = [start - PROMPT_LEAD, start - PROMPT_LEAD + 60]
            if behind:
                starts.append(start + (58 << width))
                offers.append(start - 1100)
            if prompt_clear(starts, offers, reserved, accepted):
                break
            candidate = start + 1
            if candidate > 1 << 20:
                raise SystemExit("latency: no room for the trial of link %d" % n)
        reserved += starts
        accepted += offers
        plan.append((n, starts, offers, behind))
    return plan


def run_latency():
    script = Script("latency", "first release of a due bucket within six cycles, every link")
    script.tod_offset(0x0C000000 + 0x2A40)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_ZERO})
    script.write(SEED, 0x1A7E)
    for n in range(NUM_LINKS):
        script.link(n, width=prompt_width(n), base=0, profile=0, per_byte=0)
    script.upper(True, 100)
    script.ready(1)
    script.sync(align=14)

    # Descriptors in the order of their offers. Every one is released at its
    # arrival time, so each bucket start is exact and its first descriptor
    # is checked against it.
    entries = []
    for n, starts, offers, behind in prompt_plan():
        for index, (start, offer) in enumerate(zip(starts, offers)):
            entries.append((offer, start, n, index))
    entries.sort()
    rng = script.random
    for offer, start, n, index in entries:
        handle = script.handle
        result = script.desc(offer, n, 0x100 + n, rng.randrange(64, 16384),
                             arrival=start + 2, slack=PROMPT_SLACK, strict=True)
        if result.clamp != 0 or result.window[0] != start:
            raise SystemExit("latency: handle %d does not land at its bucket start" % handle)
        script.op(OP_PROMPT, small=0, a=start, b=handle, c=PROMPT_CYCLES)
    last = max(entry[1] for entry in entries)
    script.wait_tod(last + 1000)
    script.drain()
    script.op(OP_PROMPT, small=1, a=len(entries))
    watched = contention_trials(script, last + 1000)
    script.op(OP_IDLE, small=1, a=watched)
    script.counters()
    script.state(range(NUM_LINKS))
    script.end()
    return script


# =============================================================================
# Release of due buckets after contention
# =============================================================================

def contention_plan(link):
    # Cursor slot and two buckets of the next revolution behind it, all in
    # 56..63, so the search over wrapped slots answers one of 56..62 when the
    # cursor's own bucket is taken. Link 19 holds its cursor at 63 with its
    # buckets at 60 and 62, so that search answers 60 past the empty 56..59.
    cursor = 63 - link % 6
    first  = 56 + (link // 6) % (cursor - 57)
    second = cursor - 1
    if link == 19:
        cursor, first, second = 63, 60, 62
    return cursor, first, second


def contention_trials(script, earliest):
    # One trial on every link at s = 4. Releases are held while three
    # buckets fill the release engine and the cursor stops at the next one,
    # and two buckets of the next revolution go in behind it. Once both are
    # due, releases resume, and every bucket of the trial is watched until
    # its first descriptor is valid. The trial base is a multiple of 1,024 ns
    # from the phase base, which is aligned to 2^14 ns, so it lies in slot 0.

    # Base delay, profile and byte time stay as the first phase set them,
    # and these 80 register writes take about 20 us
    for n in range(NUM_LINKS):
        script.write(settings(n), settings_word(0, 0, True))
        script.write(link_ctrl(n), ctrl_word(True, 4))
    script.upper(False)
    start   = (earliest + 40000) & ~1023
    watched = 0
    for n in range(NUM_LINKS):
        base = start + 4096 * n
        cursor, first, second = contention_plan(n)
        flow = 0x1A0 + n
        script.wait_tod(base - 900)
        script.ready(0)
        buckets = [cursor - 3] * 3 + [cursor - 2, cursor - 1, cursor]
        starts  = [base + 16 * slot for slot in buckets]
        offers  = [max(bucket_start - 700, base - 800) + 20 * index
                   for index, bucket_start in enumerate(starts)]
        for slot in (first, second):
            starts.append(base + 1024 + 16 * slot)
            offers.append(base + 16 * cursor + 200 + 40 * (slot == second))
        handles = []
        for index, (bucket_start, offer) in enumerate(zip(starts, offers)):
            handles.append(script.handle)
            result = script.desc(offer, n, flow, 64 + index, arrival=bucket_start + 2,
                                 slack=100, strict=True)
            if result.clamp != 0 or result.window[0] != bucket_start:
                raise SystemExit("latency: handle %d of link %d does not land at its bucket start"
                                 % (handles[-1], n))

        # first descriptor of each bucket
        for index, bucket_start in enumerate(starts):
            if index in (1, 2):
                continue
            script.op(OP_IDLE, small=0, a=bucket_start, b=handles[index])
            watched += 1

        # The enqueues end before releases resume, with room for the
        # acceptance allowance and the pipeline
        resume = base + 1024 + 16 * second + 40
        if resume - max(offers) < 100 + 480 + 100:
            raise SystemExit("latency: an enqueue of link %d may meet the resumed releases" % n)
        script.wait_tod(resume)
        script.ready(1)
    script.drain()
    return watched


# =============================================================================
# One link at a time: full rate at s = 4 and 5, late pairs at s = 8
# =============================================================================

# Offers are planned at one every four cycles with desc_in_valid held high,
# so a block below the rate falls behind the plan. The windows assume the
# planned acceptance, and the allowance lets a slow block run on to the
# throughput check. A late acceptance of these descriptors only moves the
# latest release, because their delay is 37 buckets inside the horizon and
# their link is unordered.
RATE_COUNT     = 2500
RATE_SLACK     = 100
RATE_ALLOWANCE = 500000
PROFILE_500    = [500] * 32

# In a late pair at s = 8, x lands in bucket B and is taken a given number
# of cycles before the first edge in B + 1. y of B + 1 is taken four cycles
# after x, and B + 1 already holds two descriptors. A bucket is 26.7 cycles
# long, so an offset above 26 puts x's release time at the start of B,
# after its offer.
#
# Between transfers desc_in_ready rises only every other cycle, so every
# descriptor of the phase is taken on edges of one parity, and x offered k
# cycles ahead is taken k or k - 1 cycles ahead. Each offset is tried three
# times, five buckets (133.3 cycles) apart, which meets the crossing on
# edges of both parities, so the odd offsets 3 to 41 cover 2 to 41.
PAIR_WIDTH     = 8
PAIR_OFFSETS   = range(3, 42, 2)
PAIR_REPEATS   = 3
PAIR_SPACING   = 1280
PAIR_SLACK     = 60

# In the long-list variant B + 1 already holds LIST_LENGTH descriptors of
# distinct hashes, the last offered 440 ns before the crossing, and y is
# placed while that list is walked. The length is bounded twice. The list
# must leave by the end of B + 1 plus the contention allowance, and x must
# meet its own limit where it is placed after the crossing and so joins the
# tail of B + 1, which the interface allows for any offset below 50 cycles.
# Each odd offset is tried twice, ten buckets (266.7 cycles) apart, and the
# next pair of trials starts 21 buckets after the first. Those spacings put
# the two crossings on edges of both parities for every offset.
LIST_LENGTH    = 20
LIST_GAP       = 40
LIST_LAST      = 440
LIST_REPEATS   = 2
LIST_SPACING   = 2560
LIST_PERIOD    = 5376


def rate_phase(script, phases, start):
    rng   = script.random
    index = 0
    for link, count in phases:
        for _ in range(count):
            offer   = start + (index * 384) // 10
            arrival = offer - rng.randrange(21)
            result  = script.desc(offer, link, rng.randrange(512), 64, arrival=arrival,
                                  slack=RATE_SLACK, wait=(index == 0),
                                  allowance=RATE_ALLOWANCE, strict=True)
            if result.clamp != 0:
                raise SystemExit("%s: handle %d clamped" % (script.name, script.handle - 1))
            index += 1


def late_pair(script, link, crossing, offset, hashes, in_order):
    # Two descriptors taken well before, then x and y back to back
    bucket = 1 << PAIR_WIDTH
    script.desc(crossing - 700, link, hashes[0], 64, arrival=crossing + 16,
                slack=PAIR_SLACK, strict=True)
    script.desc(crossing - 660, link, hashes[1], 65, arrival=crossing + 32,
                slack=PAIR_SLACK, strict=True)
    offer   = crossing - (offset * 96 + 5) // 10
    arrival = max(offer, crossing - bucket)
    script.desc(offer, link, hashes[2], 100, arrival=arrival, slack=PAIR_SLACK,
                strict=True, in_order=in_order)
    script.desc(offer + 38, link, hashes[2], 101, arrival=crossing + 48, slack=PAIR_SLACK,
                wait=False, strict=True, in_order=in_order)


def late_pairs(script, cases, offsets, start):
    crossing = start
    trial    = 0
    for offset in offsets:
        for link, in_order in cases:
            for _ in range(PAIR_REPEATS):
                hashes = (3 * trial, 3 * trial + 1, 3 * trial + 2)
                late_pair(script, link, crossing, offset, hashes, in_order)
                crossing += PAIR_SPACING
                trial += 1


def long_list_pair(script, link, crossing, offset, hashes, in_order):
    # A long list of B + 1 taken well before, then x and y back to back
    bucket = 1 << PAIR_WIDTH
    first  = crossing - LIST_LAST - LIST_GAP * (LIST_LENGTH - 1)
    for index in range(LIST_LENGTH):
        result = script.desc(first + LIST_GAP * index, link, hashes[index], 64 + index,
                             arrival=crossing + 16 + 2 * index, slack=PAIR_SLACK, strict=True)
        if result.window != (crossing, crossing + bucket):
            raise SystemExit("%s: handle %d not held to bucket B + 1" % (script.name, script.handle - 1))
    offer   = crossing - (offset * 96 + 5) // 10
    arrival = max(offer, crossing - bucket)
    script.desc(offer, link, hashes[-1], 100, arrival=arrival, slack=PAIR_SLACK,
                strict=True, in_order=in_order)
    script.desc(offer + 38, link, hashes[-1], 101, arrival=crossing + 64, slack=PAIR_SLACK,
                wait=False, strict=True, in_order=in_order)


def long_list_pairs(script, cases, offsets, start):
    crossing  = start
    hash_next = 0
    for offset in offsets:
        for link, in_order in cases:
            for repeat in range(LIST_REPEATS):
                hashes    = [(hash_next + index) % 512 for index in range(LIST_LENGTH + 1)]
                hash_next = (hash_next + LIST_LENGTH + 1) % 512
                long_list_pair(script, link, crossing + repeat * LIST_SPACING, offset, hashes,
                               in_order)
            crossing += LIST_PERIOD


def run_one_link():
    script = Script("one_link", "one link at a time: full rate at s = 4 and 5, late pairs at s = 8")
    script.tod_offset(0x0D000000)
    script.init_reset(200000, 200000)
    script.profiles({0: PROFILE_500, 1: PROFILE_ZERO})
    script.write(SEED, 0x0E1A7)

    # Full rate on link 0 at s = 4, then on link 1 at s = 5
    script.link(0, width=4, base=100, profile=0)
    script.link(1, width=5, base=100, profile=0)
    script.upper(True, 400)
    script.sync()
    rate_phase(script, ((0, RATE_COUNT), (1, RATE_COUNT)), 0)
    script.drain(timeout_us=800)
    script.op(OP_FIGURES, small=1)
    script.counters()
    script.state((0, 1))

    # Late pairs, in the flow case on ordered link 2 and in the plain case on
    # link 3. Link 3 is unordered, but x and y are still checked for order,
    # because both are placed in the order taken and x's bucket is earlier.
    script.reset_core(20)
    script.write(SEED, 0x1A7E9)
    script.link(2, width=PAIR_WIDTH, base=0, profile=1, ordered=True)
    script.link(3, width=PAIR_WIDTH, base=0, profile=1)
    script.upper(True, 400)
    script.sync()
    late_pairs(script, ((2, False), (3, True)), PAIR_OFFSETS, 2048)
    long_list_pairs(script, ((2, False), (3, True)), PAIR_OFFSETS, 158208)
    script.drain(timeout_us=500)
    script.counters()
    script.state((2, 3))
    script.end()
    return script


RUNS = (run_workload, run_reset_core, run_reset_cfg, run_reset_min, run_regs,
        run_order, run_horizon, run_wrap, run_store, run_links, run_latency,
        run_one_link)


def main():
    for build in RUNS:
        script = build()
        path = script.save()
        print("%-12s %6d words  %s" % (script.name, len(script.words), os.path.relpath(path, ROOT)))


if __name__ == "__main__":
    main()
