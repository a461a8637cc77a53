.. ============================================================================
.. spec.rst   Yurt-DLS block specification
.. ============================================================================

=====================================
Yurt-DLS Delay-Line Release Scheduler
=====================================

1 Overview
==========

Yurt-DLS is the per-packet release scheduler of the 10GbE WAN emulator. It
takes packet descriptors from the buffer manager, gives each a release time
drawn from the delay profile of its emulated link, holds it in that link's
64-bucket timing wheel, and hands it back on the release port once the time
has come. The chip carries two copies, one per direction, each beside the
buffer manager.

The block is one level, ``yurt_dls``, implemented flat in sky130hd and closed
at 104.17 MHz at ss, 1.60 V, 100 C. At 40 emulated links it contains 12 SRAM
macros and about 85,000 standard cells. It is delivered as revision A0 and as revision B0,
which is an ECO on the signed-off A0 database.

The main figures are given in the following table.

=============================  ===============================================
Figure                         Value
=============================  ===============================================
Core clock                     104.17 MHz (9.600 ns), the 10.3125 Gbaud line
                               rate divided by 99
Sustained rate                 one enqueue and one release every four cycles,
                               26.04 Mpps each way
Emulated links                 ``NUM_LINKS`` = 40 (multiple of 8, 16 to 48 on
                               this floorplan), set from the trial synthesis
Descriptor store               1,024 descriptors
Timing wheel                   64 buckets per link, bucket width 2^s ns,
                               s = 4 to 24
Delay profiles                 16 profiles of 32 inverse-CDF points
Flow table                     512 hashed flows
Time base                      32-bit nanoseconds, compared modulo 2^32
=============================  ===============================================

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

==============  ===========  ===================================================
Clock           Period       Domain
==============  ===========  ===================================================
``clk_core``    9.600 ns     datapath, wheel, memories, release port
``clk_cfg``     20.000 ns    register port
==============  ===========  ===================================================

Every SRAM macro is clocked by ``clk_core`` on both ports. The register port
crosses into ``clk_core`` through a four-phase handshake (section 6.4).

2.2 Resets
----------

Each clock has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer (``dls_reset_sync``) in its own domain. In
test mode the synchronizer is bypassed and the reset port drives the
registers directly.

The following table gives what each reset clears and its minimum length.

================  ===================================================  ===============================
Reset             Clears                                               Minimum assertion
================  ===================================================  ===============================
``rst_core_n``    every ``clk_core`` control register: ingress and     8 ``clk_core`` cycles (76.8 ns)
                  release pipelines, occupancy bits, cursors and
                  lags, flow valid bits, free-descriptor state, link
                  control flops, counters, the core side of the
                  register handshake
``rst_cfg_n``     every ``clk_cfg`` register: the request side of      4 ``clk_cfg`` cycles (80 ns)
                  the handshake and ``cfg_ack``
================  ===================================================  ===============================

SRAM contents are not cleared by either reset. After ``rst_core_n`` the
store is empty and every link is disabled with bucket width s = 4, so the
SRAM contents that are reachable are the link settings and profiles that
software writes again before enabling a link.

A reset of one domain alone has the following effect.

- ``rst_core_n`` alone: every descriptor held in the block is lost, without a
  release. ``desc_in_ready`` and ``rel_out_valid`` fall at the assertion, and
  ``desc_in_ready`` rises again at the edge that the Yurt-DLS Interface,
  section 1, gives. A register access whose request had reached the core is
  abandoned. Because
  ``cfg_req`` is still high, the core sees it as a new request after the
  reset, makes the access again and then completes it, so ``cfg_ack`` rises
  only after that second access. A repeated write has the same effect as a
  single one, and no register is cleared by a read.
- ``rst_cfg_n`` alone: ``cfg_ack`` falls at once and stays low until the
  handshake is idle again. Traffic on the descriptor and release ports goes on
  without disturbance. A core access that was in progress is completed, and
  its completion is discarded: after the reset the request side accepts no
  completion until it has seen the core's completion low, and the core starts
  no access until it has seen ``cfg_req`` low after its last completion. A
  completion of an old access therefore never acknowledges a new request.

While ``rst_cfg_n`` is asserted the user holds ``cfg_req`` low. The minimum
length of ``rst_cfg_n`` covers the round trip of that low level into the
core and of the core's completion low back into ``clk_cfg``: two
synchronizer stages in each domain, one ``clk_core`` cycle to drop the
completion and the reset synchronizer's own two stages (2 x 20 + 3 x 9.6 ns
= 68.8 ns, rounded up to 4 ``clk_cfg`` cycles). The minimum length of
``rst_core_n`` lets the ``clk_cfg`` domain see the core in reset through
its two-stage synchronizer (2 x 20 ns plus one ``clk_cfg`` cycle of
sampling, 60 ns, rounded up to 8 ``clk_core`` cycles).

2.3 Modes
---------

Sign-off uses two modes.

========  ===============  =============  ========================================
Mode      ``test_mode``    ``scan_en``    Clocks
========  ===============  =============  ========================================
func      0                0              ``clk_core`` 9.6 ns, ``clk_cfg`` 20 ns
shift     1                1              both clock ports at 40 ns, asynchronous
========  ===============  =============  ========================================

The design has full scan with muxed-D scan flops, in nine chains: eight on
``clk_core`` and one on ``clk_cfg``, stitched by placement. No chain crosses
a clock domain, so no lockup latch is needed. In test mode the reset
synchronizers are bypassed. While ``scan_en`` is high every clock gate is
open through its test pin, and in capture each gate follows its enable. The scan ports exist in the RTL, where ``scan_out`` is tied low until the
chains are stitched in the layout.

2.4 Clock Gating
----------------

Every clock gate is a ``dls_clock_gate``, a latch-based gate with a test
enable (``sdlclkp_4``). Its latch is open while the clock is low, so the
enable is taken at the rising edge, and its test enable is ``scan_en``.
A gate's enable is the load enable of its registers: a gated register
loads its next value on every edge that it sees, with no enable multiplexer
in front of it. Where one gate serves several independent entries (the
occupancy bits of a link, a group of flow-valid bits), its enable is the OR
of their set and clear events, and each entry's next value still keeps the
others unchanged. Every gate is on ``clk_core``. No enable is fed by
``clk_cfg``-domain state: the register port's accesses reach the gates
through the core's own copy of the held address and data (section 6.4).

The registers to gate were chosen from the power of release 1.1 (run 50):
the groups with the most sequential and leaf power whose instances load on
a small share of cycles in the sustained workload, and the SRAM clock pins,
whose macro power in the kit's view is a fixed energy per clock edge,
whether or not the port is selected. The gates are given in the following
table. n is the link, k the group of 32 flow entries.

================================================  =====  ======================  ======================================
Gate                                              Count  Registers or pin        Enable
================================================  =====  ======================  ======================================
``u_wheel.g_link[n].u_scan.u_occupancy_gate``     40     ``occupancy`` (64)      an occupancy set or clear of link n,
                                                                                 or the tile not yet started
``u_wheel.g_link[n].u_scan.u_cursor_gate``        40     ``cursor`` (6),         reload, or a cursor advance
                                                         ``from_cursor`` (64)
``u_wheel.g_link[n].u_scan.u_lag_gate``           40     ``lag`` (28)            reload, or a step of the lag down, or
                                                                                 up when not at its limit
``u_order.g_valid[k].u_valid_gate``               16     ``flow_valid`` 32k to   a write-back or a scrub clear of an
                                                         32k+31                  entry of group k, or the order stage
                                                                                 not yet started
``u_*.u_clock0_gate``,                             23     SRAM ``clk0``,          the port's select; every port but
``u_*.g_clock1.u_clock1_gate``                           ``clk1``                ``u_flow`` port 1, which the scrub
                                                                                 selects in every free cycle
``u_*.g_capture0.u_capture0_gate``,               13     read capture registers  a read in the cycle before; port 1 of
``u_*.g_capture1.u_capture1_gate``                       (32 or 8)               every macro but ``u_flow``, port 0
                                                                                 of ``u_profile`` and ``u_link``
``u_regs.g_horizon[n].u_clock_gate``              40     horizon counter (32)    a horizon count or clear of link n, or
                                                                                 ``core_alive`` low
================================================  =====  ======================  ======================================

The gates hold 8,636 of the 12,943 ``clk_core`` registers behind 212
gates, and 23 of the 24 SRAM clock pins. The registers that stay free are the
pipeline and control flops that load in most cycles or are too few to pay
for a gate.

Timing. A gate is a stage of the ``clk_core`` tree (section 8.1), so its
clock input is earlier than its registers' clock pins by the tree below
it: at ss 0.8 to 1.2 ns for a register group, the gate's own delay
included (run 57), and the gate's own delay of about 0.3 ns for an SRAM
clock pin, which the gate drives directly. The enable must reach the latch
by its setup, 0.4 to 0.9 ns at ss for the slews of the tree, before that
clock. An enable therefore has up to about 2.1 ns less than the 7.37 ns
register budget of section 8, or about 5.3 ns of logic and wire. Every enable is a decode of flops of the cycle: the
occupancy enable is the enqueue's place phase and link and the release's
take, the cursor enable is the tile's own 64-to-1 occupancy look-up at the
cursor, the lag enable its crossing and advance flags with a 28-bit limit
test, and an SRAM enable is the port's select, which the macro needs
0.1 ns before its own clock anyway. The gate's setup and hold are timed
by sign-off as clock-gating checks in both modes at every corner.

Test. While ``scan_en`` is high every gate is open through its test pin,
so every register and SRAM clock pin sees every shift edge. In capture
``scan_en`` is low and each gate follows its functional enable, so the
enable logic is observed through the registers that it gates. The gates'
latches are not scanned.

Reset. The gated registers that the table of section 2.2 names are cleared
by the asynchronous reset, which needs no clock, and no gated register has
a synchronous clear. The horizon counters are the exception: their clear
is synchronous and opens their gate through ``core_alive``, which is low
in reset and in the first cycle after it. The occupancy and flow-valid
gates also open until their unit has started, in reset and in the first
cycle after it, because a simulation that starts with the reset already
low sees no reset edge and would keep random bits. In the first cycle after
``rst_core_n`` these registers load zero, since the place phase, the
release take, the write-back and the scrub are all reset, and the cursor
and lag enables are high, since a tile that has not started reloads. Every enable is therefore known from the first edge after reset,
and each gated register loads in that cycle exactly what it loaded without
the gate. The capture registers and their read flags have no reset. Each read
flag takes its port's select, which is known in reset, at the first edge
in reset, so the capture enables are known before the reset is released.

Power. From the shares of run 50, the gates are expected to save about
18 mW on the occupancy, 13 mW on the cursors, 5 mW on the lags, 4 mW on
the flow-valid flops and 2 mW on the capture registers, in sequential and
leaf power together, and about 50 mW in the SRAMs, against about 3 mW for
the gates themselves: about 95 mW in all, of which about 13 mW in the clock
network.

3 Ports
=======

Every wide pin is on the west edge, in the buffer manager's order from north
to south: descriptor port, release port, time-of-day bus. The register port,
clocks, resets and scan are on the north edge.

The ports are listed in the following table.

=====================  =====  ======  ==========  ==============================
Port                   Dir    Width   Clock       Function
=====================  =====  ======  ==========  ==============================
``clk_core``           in     1                   core clock
``rst_core_n``         in     1       async       core reset, active low
``clk_cfg``            in     1                   register port clock
``rst_cfg_n``          in     1       async       register port reset
``desc_in_valid``      in     1       clk_core    descriptor offered
``desc_in_ready``      out    1       clk_core    descriptor accepted
``desc_in_data``       in     80      clk_core    descriptor
``rel_out_valid``      out    1       clk_core    release offered
``rel_out_ready``      in     1       clk_core    release taken
``rel_out_data``       out    40      clk_core    release
``tod``                in     32      clk_core    time of day, ns
``cfg_req``            in     1       clk_cfg     register request
``cfg_write``          in     1       clk_cfg     1 for a write
``cfg_addr``           in     12      clk_cfg     word address
``cfg_wdata``          in     32      clk_cfg     write data
``cfg_ack``            out    1       clk_cfg     register acknowledge
``cfg_rdata``          out    32      clk_cfg     read data
``test_mode``          in     1       static      test mode
``scan_en``            in     1       shift       scan shift enable
``scan_in``            in     9       shift       scan chain inputs
``scan_out``           out    9       shift       scan chain outputs
=====================  =====  ======  ==========  ==============================

The descriptor and release fields are packed as follows.

=======  ==================  =======  =======================================
Bits     Descriptor in       Bits     Release out
=======  ==================  =======  =======================================
79:48    arrival time (ns)   39       horizon flag (release time was clamped)
47:42    emulated link       38:33    emulated link
41:33    flow hash           32:19    length in bytes
32:19    length in bytes     18:0     buffer handle
18:0     buffer handle
=======  ==================  =======  =======================================

Both data ports use valid/ready: a transfer takes place on a ``clk_core``
edge where valid and ready are both high. ``desc_in_ready`` and
``rel_out_valid`` come straight from registers. ``tod`` is registered once on
entry, and every unit uses the registered value, called ``now`` below. It
must advance by less than 16 ns per ``clk_core`` cycle, so that it crosses at
most one bucket boundary of the narrowest bucket in a cycle.

4 Memories
==========

The block contains SRAM macros of the kit, 12 at ``NUM_LINKS`` = 40 and one
bucket macro more for each further eight links, each with one read-write port
(port 0) and one read port (port 1), both on ``clk_core``. Their Liberty is
typical only, with read data 0.4 to 0.5 ns after the falling clock edge, so
read data has half a cycle and is captured by a register at the macro's pins
with no logic in between. Each macro stands behind a wrapper (``dls_sram_*``)
that holds those capture registers. The macro registers a request at the
rising edge that ends the cycle in which it is driven, and the capture
register takes the read data at the next rising edge, so read data is
available two cycles after its request is driven. A write is seen by a read
driven in any later cycle. A read and a write of the same address in the
same cycle are never issued.

The memories are listed in the following table.

=================  =================================  =================  =================================
Instance           Macro                              Port 0             Port 1
=================  =================================  =================  =================================
``u_bucket_0..4``  sky130_sram_2kbyte_1rw1r_32x512_8  enqueue writes     enqueue and release entry reads
``u_desc_0, 1``    sky130_sram_2kbyte_1rw1r_32x512_8  enqueue writes     release reads
``u_next_0, 1``    sky130_sram_1kbyte_1rw1r_8x1024_8  append and free    release and free-list reads
                                                      list writes
``u_profile``      sky130_sram_2kbyte_1rw1r_32x512_8  register port      sampler reads
``u_flow``         sky130_sram_2kbyte_1rw1r_32x512_8  order write-back   order and scrub reads
``u_link``         sky130_sram_1kbyte_1rw1r_32x256_8  last-sample read,  settings reads (three a
                                                      write; register    descriptor)
                                                      port
=================  =================================  =================  =================================

The words are laid out as follows.

- ``u_bucket_k`` holds the buckets of links 8k to 8k+7, at address
  {link[2:0], bucket[5:0]}. An entry holds head index [9:0], tail index
  [19:10], count less one [29:20], the head's length bit 13 [30] and the
  head's horizon flag [31]. An entry is read only while its occupancy bit is
  set, so the bucket macros need no initialization.
- ``u_desc_0`` and ``u_desc_1`` hold descriptors with an even and an odd
  index, at address index[9:1]: buffer handle [18:0] and length bits 12:0
  [31:19].
- ``u_next_0`` (low byte) and ``u_next_1`` (high byte) form one 16-bit word
  per descriptor, at the descriptor's index: successor index [9:0], the
  successor's length bit 13 [10], the successor's horizon flag [11], and
  zero in [15:12]. The 1024x8 macro has one write-mask bit, so a word is always
  written whole, and the successor's attribute bits are written with its
  index when the successor is appended.
- ``u_profile`` holds point i of profile p at address {p[3:0], i[4:0]}.
- ``u_flow`` holds the last release time of flow hash h at address h. Each
  entry has a valid flop beside the macro.
- ``u_link`` holds four words of link n at address {n[5:0], word[1:0]}: base
  delay, settings, byte time and last sample (section 6.3).

Free descriptors are taken first from a counter of never-used indices and
then from a free list linked through ``u_next``, so neither list needs an
initialization sweep.

5 Operation
===========

5.1 Pipeline
------------

A descriptor passes the units below in order. Each unit has four cycles for
each descriptor, and the units are joined by valid/ready handshakes, so a
stall anywhere holds the units ahead of it.

================  ==========================================================
Unit              Function
================  ==========================================================
``dls_ingress``   descriptor register and skid buffer, field split, link
                  check, free-descriptor check, ``tod`` register
``dls_sampler``   xorshift draw, link settings reads, two profile reads,
                  interpolation
``dls_delay``     correlation with the link's last sample, base delay,
                  serialization time, saturation, release time
``dls_order``     flow table read, raise, write-back, scrub
``dls_enqueue``   bucket offset and horizon clamp, descriptor and successor
                  writes, bucket update, occupancy set
``dls_wheel``     ``NUM_LINKS`` ``dls_link_scan`` tiles: occupancy, cursor,
                  lag, find-first-set and due test
``dls_pick``      round-robin choice among due links
``dls_release``   bucket detach, list walk, free list, release port
``dls_regs``      register port, handshake crossing, link control flops,
                  counters
================  ==========================================================

The ingress accepts at most one descriptor every four cycles, and only while
a free descriptor is left for it (the free count less the descriptors
accepted and not yet placed is above zero). With ``desc_in_valid`` held high
and nothing stalled, ``desc_in_ready`` is high in exactly one cycle of every
four.

A descriptor whose link is ``NUM_LINKS`` or above, or whose link is
disabled, is accepted, counted in ``DROP_COUNT`` and discarded. It takes no
descriptor and no random draw.

5.2 Delay
---------

The delay of each descriptor is computed as follows, with every quantity an
unsigned integer of nanoseconds unless stated.

1. The random draw: the 32-bit xorshift state x advances once for each
   descriptor that is not discarded, by x ^= x << 13, x ^= x >> 17,
   x ^= x << 5 (each on 32 bits), and the new x is the draw u.
2. The sample, from profile p of the link's settings: i = u[31:27],
   f = u[26:19], a = P[p][i], b = P[p][min(i + 1, 31)], and
   sample = a + floor((b - a) x f / 256), with b - a signed. The sample
   always lies between a and b.
3. The correlation, with the link's 8-bit factor r and its last sample l:
   c = sample + floor((l - sample) x r / 256), with l - sample signed. The
   link's last sample then becomes c. Two descriptors of one link back to
   back use the newest value.
4. The serialization time, with the link's 16-bit byte time t in units of
   1/256 ns: s_t = floor(length x t / 256).
5. The delay D = min(base + c + s_t, 3 x 2^29), with the sum taken without
   overflow. The release time is R = arrival + D, modulo 2^32.

The saturation value 3 x 2^29 ns (1.61 s) lies beyond the widest horizon,
63 x 2^24 ns (1.06 s), so a saturated descriptor is clamped at the horizon.
It leaves 2^29 ns (0.54 s) of the modulo-2^32 compare range for flow entries
that lie in the past (finding R5 and the second review's case 5).

5.3 Flow order
--------------

A link whose ordered bit is set keeps the order of each flow: a descriptor
never leaves before an earlier descriptor of its flow hash on the same link.
The flow table is shared by the ordered links, so a descriptor can be raised
by another link's descriptor of its hash, but descriptors of different links
keep no order. The flow table holds one 32-bit time and one valid flop for
each of the 512 hashes. Times compare modulo 2^32: t1 is later than t2 when
t1 - t2, read as a signed 32-bit number, is above zero.

On an ordered link the order stage raises R as follows.

- If the entry is valid and later than R, R becomes the entry's time.
- If the entry is not valid and ``now`` is later than R, R becomes ``now``.
  An entry is cleared only once its time has passed, so raising to ``now``
  keeps the flow behind any of its descriptors that are still queued.

After the enqueue has clamped R to the horizon (section 5.4), the order
stage writes back the later of the valid old entry and the clamped R, and
sets the valid flop. Only ordered links raise or write the table, so a hash
shared with an unordered link or clamped on another link's shorter horizon
never lowers an entry. Two descriptors of one flow back to back use the
newest value.

A scrub reads the table in the cycles that the order stage leaves free on
port 1, and clears the valid flop of an entry whose time has passed. It
visits all 512 entries within 20 us, so an old entry can never compare as
ahead after the time base wraps. An entry written after the scrub read it is
not cleared. ``rst_core_n`` clears every valid flop.

5.4 Wheel and enqueue
---------------------

Link n has a bucket width of 2^s ns. The bucket number of a time t is
B(t) = t >> s, and bucket B lies in wheel slot B mod 64. Each link keeps a
cursor, the slot of its oldest undrained bucket, and a lag, the number of
bucket times that ``now`` has passed since the cursor's bucket. The lag is
kept exactly, in 28 bits, and the due test uses it saturated at 64. At
reset and whenever the width is changed, the cursor is loaded with
B(now) mod 64 and the lag with zero.

Each cycle, for each link:

- The lag rises by one when ``now`` crosses a bucket boundary of the link.
- The cursor advances by one slot, and the lag falls by one, when the lag is
  above zero, the cursor's slot is not occupied and no enqueue into that
  slot is in flight. It also holds in the cycle of an enqueue's first
  decision on the link whose distance d (below) is at most one, because the
  target can then be the cursor's own slot.
- The first slot at offset k from the cursor (k = 0 to 63) that is occupied
  or has an enqueue in flight is due when k is at most the saturated lag.

The enqueue places a descriptor with release time R in the cycle it leaves
the offset stage, as follows.

1. The distance d = B(R) - B(now), as a signed number of 32 - s bits.
2. If d is above 63, the descriptor is past the horizon: d becomes 63, its
   horizon flag is set, its link's horizon counter counts one, and R
   becomes the start of bucket B(now) + 63 for the flow write-back.
3. The offset from the cursor is o = d + lag, with the cursor and lag of
   the cycle of the decision. If o is below zero, the descriptor is late and
   o becomes zero, so it joins the cursor's bucket.
4. If o is above 63, the bucket it needs is still held by older, undrained
   times, so the descriptor waits in the offset stage with the ingress
   stalled and is evaluated again in the next cycle.
5. Otherwise it is appended to the list of slot cursor + o.

A late descriptor therefore joins the bucket of its own time while that
bucket is undrained, which keeps it behind earlier descriptors of its flow,
and otherwise joins the cursor's bucket.

The snapshot of the lag is taken in the first cycle of the offset stage and
the decision in the third, so the advances between them are subtracted.
From the decision until the occupancy bit is set, the target slot counts as
occupied for cursor advance and for the due test, and from the offset stage
the link counts as occupied for a bucket-width write (findings R6, and the
second review's cases 1 and 4).

An append to an empty slot writes the bucket entry with the new descriptor
as head and tail and count zero. An append to an occupied slot writes the
successor word of the old tail and the entry with the new tail and count.

5.5 Pick and release
--------------------

Each link tile registers its due flag and due slot. The pick chooses among
due links round-robin, registers the winning link and slot in the next
cycle, and masks a link that it granted until the release engine has
cleared that slot's occupancy bit (finding R2).

The release engine takes a grant by reading the bucket entry and clearing
the occupancy bit in the same cycle. It drops a grant whose occupancy bit
is already clear, and waits while an enqueue into the same link and slot is
in flight, so a detached list is never appended to and a bucket is never
released twice. An enqueue into a slot whose list has been detached starts
a new list.

A descriptor placed late can go into a bucket ahead of one that the pick
has already granted. A standing grant is therefore taken only while its
link's registered due slot is still the granted one, and is otherwise
dropped, and the pick chooses again. The due slot sees an enqueue from the
cycle after its decision, and the engine takes no grant in that cycle. In
the cycle after, it holds a take of the same link if the enqueue's bucket
lay fewer than eight buckets ahead of ``now``, which covers every bucket
that can have fallen due since the snapshot. Due buckets of one link are
thus taken in bucket order, late placements included.

The engine walks a list at one descriptor every two cycles, because each
successor index is captured half a cycle after its read and only then
addresses the next read. The entry of the next granted bucket is read while
the current walk runs, so a bucket that holds one descriptor costs two
cycles (finding R7). Once a list is walked, it is appended whole to the free
list by one write: the successor word of the free list's last index is set
to the list's head. A due bucket's first
descriptor leaves within six cycles when nothing contends.

Releases leave in the order of their buckets' grants, and within a bucket in
the order of their enqueue.

5.6 Store size
--------------

The store holds 1,024 descriptors. By Little's law the sustained rate of
26.04 Mpps is reached only while the mean delay stays below
1,024 / 26.04 Mpps = 39.3 us (68.8 us at 14.88 Mpps, the rate of
minimum-size 10GbE frames). Above that, ``desc_in_ready`` falls whenever the
store is full, and no descriptor is lost or duplicated (finding R8).

6 Registers
===========

6.1 Register port
-----------------

The register port is a four-phase handshake on ``clk_cfg``. The user sets
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``; the
block makes the access in ``clk_core`` and raises ``cfg_ack``, with
``cfg_rdata`` valid while ``cfg_ack`` is high; the user drops ``cfg_req``;
the block drops ``cfg_ack``. The user holds the address, write data and
write flag stable while ``cfg_req`` is high. ``cfg_ack`` never rises while
either domain is in reset.

Addresses are word addresses. An address that is not listed reads zero and
ignores writes. An access to a link at or above ``NUM_LINKS`` is the same.

6.2 Register map
----------------

The registers are listed in the following table.

==================  ======  =====================  ==============================================
Address             Access  Name                   Contents
==================  ======  =====================  ==============================================
0x000               RO      ``ID``                 0x444C0000 + ``NUM_LINKS``, with the
                                                   stepping code in [15:8] (section 6.5)
0x001               RO      ``STATUS``             [0] the last ``LINK_CTRL`` write refused its
                                                   width; [1] store-full flag in B1 (section
                                                   6.5)
0x002               RW      ``SEED``               xorshift state; a written zero loads 1
0x003               RO      ``ENQUEUE_COUNT``      descriptors placed in the wheel
0x004               RO      ``RELEASE_COUNT``      descriptors transferred on the release
                                                   port, counted at the transfer
0x005               RO      ``DROP_COUNT``         descriptors discarded
0x006               RO      ``FREE_COUNT``         free descriptors, 0 to 1,024
0x100 + n           RW      ``LINK_CTRL[n]``       [0] enable, [12:8] bucket width s
0x200 + n           RW      ``HORIZON_COUNT[n]``   descriptors clamped at the horizon; a write
                                                   clears it
0x400 + 4n          RW      ``BASE_DELAY[n]``      base delay, ns
0x401 + 4n          RW      ``SETTINGS[n]``        [3:0] profile, [15:8] correlation factor r,
                                                   [16] ordered
0x402 + 4n          RW      ``BYTE_TIME[n]``       [15:0] serialization time per byte, 1/256 ns
0x403 + 4n          RW      ``LAST_SAMPLE[n]``     last correlated sample, ns
0x800 + 32p + i     RW      ``PROFILE[p][i]``      point i of profile p, ns
==================  ======  =====================  ==============================================

The counters are 32 bits and wrap. A clear of ``HORIZON_COUNT`` in the same
cycle as an increment leaves it at zero. ``LINK_CTRL`` resets to 0x00000400 (disabled,
s = 4), and a read returns the applied width.

6.3 Link control
----------------

Link enable and bucket width are held in flops, because the wheel reads them
every cycle. The other settings are in ``u_link`` and are read once for
each descriptor. A write of ``LINK_CTRL[n]`` always takes its enable bit.
It takes a new width only while link n's occupancy word is zero and no
enqueue into link n is in flight, and only for s from 4 to 24; otherwise the
old width stays and ``STATUS[0]`` is set. A write of the width already
applied is never refused. A write that takes its width, or writes the width
already applied, clears ``STATUS[0]``.

6.4 Crossing and access latency
-------------------------------

The address, write data and write flag are registered in ``clk_cfg``
when the request is forwarded to the core, and the forwarded request is
synchronized into ``clk_core`` by two flops. The held address, data and
flag are sampled in ``clk_core`` only after the synchronized request is
seen, and are stable by then. They have no reset, because ``rst_cfg_n``
alone can arrive while the core is taking them. The core makes the access
and holds the read data in a register that is stable while its completion
is high; the completion is synchronized back into ``clk_cfg`` by two flops.

The synchronized completion alone ends the forwarded request and loads
``cfg_rdata``. The core's reset reaches the ``clk_cfg`` side at once,
through the asynchronous assertion of a reset synchronizer, and only
withholds ``cfg_ack``. A completion seen with the core in reset is
therefore not acknowledged, and the request is forwarded again once the
completion has fallen, as section 2.2 describes.

``u_link`` port 0 also carries each descriptor's last-sample read and
write, which have priority, so a register access to ``u_link`` waits at
most four cycles during sustained traffic (finding R11). An access to
``u_profile`` uses port 0, which nothing else uses. A register write to a
word that the datapath reads on port 1 in the same cycle is held one cycle.

6.5 Steppings
-------------

The steppings differ only in the registers of the following table. A0 and
B0 are built from the RTL of this specification. B1 is a metal-only change
of B0 (section 9.6).

==================  ======================================  ======================================
Register            A0 and B0                               B1
==================  ======================================  ======================================
``ID[15:8]``        0x00 (``ID`` = 0x444C0028 at 40 links)  0xB1 (``ID`` = 0x444CB128 at 40 links)
``STATUS[1]``       reads 0, writes are ignored             store-full flag, write 1 to clear
==================  ======================================  ======================================

The emulator's software reads ``FREE_COUNT``, which is a live value, so it
cannot tell whether the descriptor store ran out between two of its reads.
B1 holds that event in a flag, and ``ID[15:8]`` lets software tell the
steppings apart.

In B1 ``STATUS[1]`` is set in every ``clk_core`` cycle in which no free
descriptor is left for the ingress (section 5.1), whether or not a
descriptor is offered, and it stays set after the store drains. The
condition is the ingress's own admission test, ``FREE_COUNT`` not above the
descriptors accepted and not yet placed. A register write to ``STATUS``
with bit 1 at 1 clears the flag, and a write with bit 1 at 0 leaves it.
When a set and a clear fall in the same cycle, the set wins.
``rst_core_n`` clears the flag, and a reset of ``rst_cfg_n`` alone leaves
it. ``STATUS[0]`` keeps its meaning. The count of descriptors accepted and
not yet placed falls one cycle after ``FREE_COUNT`` does, so when the last
free descriptor but one is placed, the test finds none for that cycle, and
the flag is set with ``FREE_COUNT`` at 1.

7 Floorplan
===========

7.1 Outline and macros
----------------------

The data flow sets the floorplan. Descriptors enter in the north-west, pass
the ingress units beside the ingress memories, enter the wheel in the middle
of the west band, and leave from the release engine near the calendar
memories. The first outline is 2,110 um wide by 2,955 um tall (6.24 mm2,
aspect 1.40), with a 10 um core margin.

The macros stand in two columns east of a logic band at least 520 um wide,
in six rows from north to south, placed R0 or MX with a keep-out of at
least 10 um. ``u_profile`` is placed MX, so that its port 0 pins face the
strip above row 1 and its read data faces the channel below; the others are
placed R0. The rows are listed in the following table.

=====  ==============  ============================  ===========
Row    West column     East column                   Height (um)
=====  ==============  ============================  ===========
1      ``u_profile``   ``u_flow``                    416.54
2      ``u_link``      ``u_next_0``, ``u_next_1``    446.46
3      ``u_desc_0``    ``u_desc_1``                  416.54
4      ``u_bucket_0``  ``u_bucket_1``                416.54
5      ``u_bucket_2``  ``u_bucket_3``                416.54
6      ``u_bucket_4``  (``u_bucket_5`` at 48 links)  416.54
=====  ==============  ============================  ===========

7.2 Derivation of the outline
-----------------------------

The height follows from the macro stack. Six rows of macros come to
5 x 416.54 + 446.46 = 2,529.2 um. A channel between rows carries the nets
of the macro pins that face it, and of the side pins, which stand low on
the macros' west and east edges, west to the logic band on met1 and met3.
The busiest, below row 2, has about 180 nets (207 pins), and 60 um carries
them with one track of adjusted overflow and no router violation (finding
R9, run 34), so five channels take 300 um, and
strips of 45 um above row 1 and below row 6 take 90 um. With the 10 um core
margin on both sides, the stack needs 2,939.2 um, and the outline is
2,955 um tall. The width follows from the aspect ratio of 1.40:
2,955 / 1.40 = 2,110 um.

Across, the widest row is row 2, with 479.78 + 2 x 455.30 = 1,390.4 um of
macros. The macros of a row stand 40 um apart, and the east column 20 um
from the core's east edge, because the gaps carry address nets that one
driver shares between two macros of a row; rows of cells stop 20 um beside
every macro, so no gate stands in a gap. Row 2 then takes 1,490.4 um of the
2,090 um core, and the rows of the logic band are 579.6 um wide beside
row 2 and 643.8 um beside the other rows, above the plan's 520 um. This
floorplan holds up to 48 links; a seventh bucket macro, for 56 links, does
not fit within 7 mm2 at 1.40:1 (finding R13). The trial synthesis gave
98,488 cells at 48 links and 85,490 at 40, so ``NUM_LINKS`` is 40, the count
nearest the planned 85,000 cells, and the east position of row 6 stays
empty.

7.3 Utilization
---------------

Utilization is the standard-cell area (taps, clock tree and repair buffers
included, fill and decap excluded) over the area of the standard-cell
region, which is the logic band and the rows that the channels leave open
for capture registers and buffers. The target is 55% in the final layout.
The sign-off figure ``utilisation_pct`` counts the macros and is not this
figure (finding R12).

The outline was to be set at RTL freeze from the measured cell area. It
stays at 2,110 by 2,955 um, because the macro stack fixes the height and the
aspect ratio of 1.40 the width. The routed layout at RTL freeze has
985,977 um2 of standard cells (run 34) in a region of 2,595,040 um2, of
which the band west of the macros holds 1,858,715 um2 and the channel rows,
strips and the empty slot of row 6 the rest. The cells fill 38.0% of the
region, and would fill only 53% of the band alone, so the 55% target is not
reached at 40 links on this outline and stays open.

The limit on the die area is 5.30 mm2, the outline at which these cells
fill 55% of the core left by the macros and their keep-outs. The rows that
a floorplan leaves are smaller than that, and 55% of the rows is reached
at about 5.42 mm2 (1,968 by 2,755 um). No arrangement under the plan's
rules fits there without a narrow pass. The core is then 2,735 um tall, so
six rows of macros (2,939 um with their channels) do not fit. Five rows of
two macros in the east columns hold ten of the twelve, and the other two,
at least 455 um wide and placed R0 or MX, must stand in a band at most
522 um wide, which leaves at most 66 um beside them for the nets between
the band's two ends or between the band and a channel.

Three such arrangements at 1,945 by 2,723 um were placed and routed
globally (runs 35 to 37), and three more that use rotated macros and no
full-height band (runs 61 to 63, section 7.5). None of them routes, because
the routes that this netlist needs do not fit the tracks that the macros
leave at 5.30 mm2 (section 7.5). The layout therefore keeps the first
outline, and the die area and utilization stay open (finding R12).

7.4 Logic band, pins and power
------------------------------

The logic band holds, from north to south, the register block and clock and
reset entry, the ingress units, ``dls_enqueue`` and ``dls_release``, and the
link tiles in a five-by-eight array with ``dls_pick`` at its centre. West
pins stand beside the unit that uses them. Signals use met1 to met4, and
met5 is left to the chip's power straps. The power grid has met1 rails,
met4 straps over the logic and met5 straps across the whole block, which
carry the chip's straps and reach the macros' rings. IR drop is judged with
the supply fed only at the west and east ends of each met5 strap.

7.5 Arrangements at 5.30 mm2
----------------------------

The outline of 5.30 mm2 is 1,945 by 2,723 um. Its core, 1,925 um wide and
2,701 um of whole rows tall, holds the macros' 3.158 mm2 and leaves
2.04 mm2, of which about 1.6 mm2 can hold rows once the keep-outs and the
gaps between macros are taken off. The macros close met1 to met4, so every
route of the block runs there. The sizes of the macros are given in the
following table, with the 32x512 macro's also rotated.

=====================================  ===========  ===========
Macro                                  Width (um)   Height (um)
=====================================  ===========  ===========
32x512 (nine), R0 or MX                683.10       416.54
32x512, rotated by 90 degrees          416.54       683.10
8x1024 (``u_next_0``, ``u_next_1``)    455.30       446.46
32x256 (``u_link``)                    479.78       397.50
=====================================  ===========  ===========

Route demand. The route demand of the released layout was measured by net
class on its placement and global route (run 60). The following table gives
the main classes, in gcell-edge tracks of the global route.

==========================================  ============  =====
Class                                       Tracks        Share
==========================================  ============  =====
Link tiles, nets within one tile            248,300       26%
Nets between units, other than below        136,800       14%
Nets that reach three tiles or more         115,900       12%
Register block, own nets                    79,000        8%
Nets between two tiles                      69,500        7%
Macro port nets (all twelve macros)         40,700        4%
Clock, before the tree                      25,700        3%
Other units' own nets                       238,300       25%
Total                                       954,200
==========================================  ============  =====

The released layout finishes detailed routing from a global route that
uses 52.5% of its adjusted capacity of 1.816 M tracks. At 1,945 by 2,723 um
the adjusted capacity is 1.26 to 1.28 M tracks, so the same usage needs a
demand of about 0.66 M tracks, 31% below the released layout's. The nets
between units, the broadcasts to the tiles and the nets between tiles
(about 34% of the demand) follow the arrangement, and so do the macro and
clock nets (7%). The rest are local and shrink only with the distance
between cells. If the local nets shrink with the cell pitch at the higher
density, the long nets must still fall by about half, which needs a logic
region close to square.

Macro orientation. At R0 or MX only, no arrangement at this outline is
free of a narrow pass (section 7.3), because no row holds three of the
nine 32x512 macros (2,049 um) and five rows of two leave one 32x512 macro
and the three smaller ones without a slot. Rotated by 90 degrees, a 32x512
macro's data pins (met4) stand on its west and east faces and its address
and control pins on its north and south faces, so rows of rotated macros
need little room between them. Their power rings are the limit. The rings'
met4 sides then run east and west, parallel to the met5 straps, each
VDD side stands 3.40 um from a VSS side, and a VDD side and the VSS side
across the macro stand 675.24 um apart. With VDD and VSS straps
alternating every 13.60 um, no macro place lets the straps reach both
sides, and the strap pitch is the chip's to set. A rotated macro would
need met5 straps of the block's own over its ring sides, joined to the
chip's straps, which was not built. The arrangements below were judged
with the rotated macros' rings left out of the grid, which does not change
the signal routes, and rotated placement was not taken through detailed
routing, DRC or LVS.

Three arrangements were derived and built, each with the twelve macros of
40 links (none has a slot for a thirteenth), the pins on their sides and in
their order, and signals on met1 to met4.

Rotated row (run 61). Four rows of macros at R0 or MX, from north to south
``u_link`` with ``u_next_0`` and ``u_next_1``, ``u_profile`` (MX) with
``u_flow``, ``u_desc_0`` with ``u_desc_1`` and ``u_bucket_0`` with
``u_bucket_1``, and at the south a row of ``u_bucket_2`` to ``u_bucket_4``
rotated (R270, R90, R270) with 80 um between them, so that no macro stands
in the band. The channels are 60 um, the strips 40 um at the north and
33 um at the south. The band is 425 to 489 um wide, and a cut across it
holds 1,386 to 1,595 met2 and met4 tracks, where the released band's six
cuts carry 1,350 to 2,010 crossings (run 60). The band is therefore
expected to overflow unless the denser placement shortens its nets.

Columns (run 62). The nine 32x512 macros rotated in three columns of
three, 30 um apart in a column, with logic columns of 150 um between the
macro columns and 60 um east of the last, so that every data face looks
onto logic. The band is 305 um wide. ``u_link``, ``u_next_0`` and
``u_next_1`` form a row at R0 along the south strip. The logic columns
hold about 0.55 mm2 of rows, and their only passes to the band are the
30 um gaps between the stacked macros (132 tracks each) and the channel
above the south row.

Frame (run 63). A logic region of 1,222 by 1,243 um touches the west edge
and is framed by rotated macros: ``u_profile``, ``u_flow`` and ``u_desc_0``
along the north edge, ``u_bucket_1`` to ``u_bucket_4`` along the south edge,
with 50 um gaps (162 tracks each for two faces of about 45 nets), and
``u_desc_1`` and ``u_bucket_0`` at R0 and MX on the east, whose channels
open into the region. ``u_next_0`` and ``u_next_1`` stand in the region's
north-west and south-west corners against the west edge and ``u_link`` in
its north. The west pins stand between the two next-pointer macros at a
pitch of 1.8 um, and the north pins over a corridor of 514 um west of the
north row at a pitch of 3.5 um. Of the three, this arrangement places the
logic most compactly.

The rows left by each arrangement and the utilization that release 1.2's
1,006,508 um2 of cells would give are listed in the following table.

================  ==============  ===========
Arrangement       Rows (um2)      Utilization
================  ==============  ===========
Rotated row       1,651,698       60.9%
Columns           1,594,865       63.1%
Frame             1,628,554       61.8%
================  ==============  ===========

Every arrangement fills its rows above 55%, because the limit of 5.30 mm2
was derived from the core less the macros and their keep-outs, not from
the rows. The rows reach 55% at about 5.42 mm2.

An arrangement passes when its global route has no overflow against the
real tracks, and no more over the adjusted capacity than the released
layout's 15,702 tracks after repair, none of them in a pass, with setup at
ss no worse than -0.48 ns. IR drop, the tree and B0 are judged only for an
arrangement that passes.

Result. None passed, as the following table shows (runs 61 to 63). The
overflow is that of the adjusted global route before repair.

================  ==========  =========  ==========  ===========  ==========
Arrangement       Demand (M)  Usage      Over, adj.  Over, real   Setup (ns)
================  ==========  =========  ==========  ===========  ==========
Released          0.954       52.5%      12,877      0            -0.776
Run 37's          0.962       76.5%      110,183     9,754        -1.991
Rotated row       1.030       81.4%      148,578     38,339       -3.574
Columns           1.173       91.9%      260,751     109,526      -2.175
Frame             0.906       71.5%      89,464      10,185       -19.838
================  ==========  =========  ==========  ===========  ==========

The frame came closest and is the only arrangement at this outline that
cut the demand below the released layout's, by 5%, but it still needs
71.5% of its capacity and overflows at the mouths of the gaps between
rotated macros and across the logic region. Moving ``u_link`` clear of the
north row's gaps split the region and made it worse (131,367 tracks). The
routes that this netlist needs do not fit the tracks that the macros leave
at 5.30 mm2, so the die area stays at 6.24 mm2.

8 Timing Budgets
================

Timing is closed at ss, 1.60 V, 100 C, and hold also at ff, with 5% OCV on
cells and nets, 10% on the SRAMs' typical-only arcs, setup uncertainty
0.30 ns and hold uncertainty 40 ps (60 ps in B0).

The register-to-register budget at the slow corner is derived as follows.

===========================================  ============
Item                                         ns
===========================================  ============
Period                                       9.60
Setup uncertainty                            -0.30
Clock-to-output of a flop (ss)               -0.71
Setup of a flop (ss)                         -0.47
Late derate, 5% of about 8.4 ns of cells     -0.42
and wire on the path
Clock variation, 5% early and late on up to  -0.33
3.3 ns of each branch below the trunk
Budget for logic and wire                    7.37
===========================================  ============

Launch and capture share the trunk of the ``clk_core`` tree, on which
reconvergence pessimism removal cancels the derate, so the derate counts
only on the branches below the point that two registers share. In the tree
of section 8.1 the registers of one line share the port, a trunk
inverter, its trunk, a spine inverter and the line's driver, and
registers of different lines share the port and the port's inverter at
least, so up to about 3.0 ns of each branch carry the derate. The 0.33 ns
of the table cover up to 3.3 ns on each branch and are kept.

8.1 Clock Tree
--------------

The ``clk_core`` tree is built from the sinks and the floorplan, with a
mean insertion of at most 3.0 ns at ss, so that the chip's tree can reach
the port early by that much. Of the
12,967 ``clk_core`` sinks, 8,636 registers and 23 SRAM clock pins stand
behind the 212 clock gates of section 2.4, so the tree's own loads are
4,307 free registers, the gates and the one SRAM clock pin without a
gate (``u_flow`` port 1). The
clock port stands on the north edge at x = 454.7 um. The logic band runs
from y = 33 to 2,915 um, and the hub stands halfway up it, so that the
branches north and south of the hub are equally long.

The tree has the stages of the following table above the levels that the
tree builder makes. Every place is computed from the sinks, the macros and
the port, which the script finds by query. The gates are stages at the
level of the taps, each moved to the centre of weight of the pins that it
clocks.

=====  ==========================  =====  =========================================
Stage  Cells                       Count  Place and load
=====  ==========================  =====  =========================================
Port   ``clkinv_8``                1      under the port, driving the three
                                          trunk inverters beside it
Trunk  ``clkinv_16``               3      north and south each drive a trunk of
                                          about 1,450 um to the hub, east the
                                          four northern channel feeds
Spine  ``clkinv_16``               12     three a side at the hub, each driving
                                          every third band line; one feed for
                                          each channel group, the two
                                          southernmost at the hub on the north
                                          and south trunks
Line   ``clkinv_8``                about  one for each six taps and gates, at the
                                   52     middle of its loads in the band and
                                          at the west end of them in a channel;
                                          a channel line of more than three
                                          loads is cut in two
Tap    ``clkbuf_16``, gates        about  60 band taps of about 72 registers,
                                   280    channel taps, the 212 gates and one
                                          tap for the free SRAM pin
Tree   ``clkbuf_4`` to ``_16``     about  leaves below each tap, and a root
                                   1,500  buffer and leaves behind each gate,
                                          aimed at 0.22 ns of slew at ss
=====  ==========================  =====  =========================================

Above the taps every path has four inverters, so the taps and gates see
the port's edge. An inverting stage drives a load of 0.3 to 0.45 pF at ss
with about half the delay of a ``clkbuf_16``: with buffers in every stage
the port, spine and line stages took 0.61, 0.76 and 0.61 ns, with output
slews of 0.53 to 0.69 ns, and the lines' outputs came 2.38 ns after the
port (run 55); the inverters bring the taps' inputs 0.3 ns earlier by the
estimates (run 57).

The taps and gates of each side of the band are cut in order of height
into lines of about six, and each line's driver stands at the hub's x and
at the middle of its loads. The free registers of the band are cut into
slabs of equal count, and each slab in two by x, so that no tap's
registers spread over the band's width. Lines that spanned a whole side
carried about 0.5 pF and their loads came up to 0.6 ns apart, and
drivers fed straight from the roots came 0.6 ns apart between the halves,
because a south driver sees 1,450 um more trunk (run 51). The spine
inverters at the hub give both halves the same trunk. A channel line of
five or six loads spans up to 1,000 um of its channel and carried 0.2 to
0.35 pF, so it is cut in two by x, and both halves hang on the channel's
feed. Every line driver is a ``clkinv_8``, whose input loads its spine or
feed half as much as a ``clkinv_16``'s: with ``clkinv_16`` channel drivers
two of their inputs came to 0.74 and 0.75 ns of slew at ss (run 57).

A channel line's driver stands at the west end of its loads, the end that
faces its feed, so that the feed's wire stops at the first load of each
half. At the middle of its loads, the far half of the southernmost
channel line left its feed 2.6 mm of wire, and the inputs of its drivers
came to 0.77 ns of slew at ss against the 0.75 ns limit (run 70). One east
trunk for all six feeds carried 1.8 mm of wire and six ``clkinv_16``
inputs, and its slew came to 0.74 to 0.75 ns at the far feeds (runs 70
and 73), so the feeds of the two southernmost channels, which stand at the
hub's height where the north and south trunks end, hang one on each of
those trunks. The port's inverter keeps its three loads: a fourth trunk
inverter or a buffer beside them slowed its edge, and the band came up to
0.1 ns later (run 73).

Copies of the gates of more than 40 registers (each link tile's cursor
and occupancy gates, of 70 and 64), each sharing its gate's clock, enable
and test enable and driving half of the group, were tried and taken out:
at the 0.22 ns leaf aim they saved no level of leaves (a mean insertion of
2.913 ns with them and 2.912 ns without, by the estimates), and the
equivalence checker found no answer on the routed netlist that held them
(run 57).

The tree builder builds a tree below each tap and behind each gate and
starts each with a root buffer of its own. Behind a gate it stays, since
the gate is a weaker and slower stage than a ``clkbuf_16`` (without it the
gated registers came 0.56 ns after the free ones, run 51). Behind a tap it
is taken out and its leaves hang on the tap, which is a ``clkbuf_16`` at
the centre of its registers, so that free and gated registers have the
same number of stages below the line.

The leaves' slew aim at ss is derived from the 150 ps limit on clock pins
at tt. An aim of 0.20 ns gave 119.6 ps at the worst clock pin at tt with
sign-off's parasitics (run 55), and 0.30 ns gave 191.7 ps, with 4,376 pins
over the limit (run 57); between the two the worst pin grows by about
7.2 ps for each 10 ps of aim, so 0.22 ns gives about 134 ps and leaves 16
ps of the limit. The 0.75 ns limit and the 0.50 ns aim on tree pins bind
the stages above the leaves, not the leaves.

The roots, trunks, spines, channel feeds and channel lines, of 1 to
2.6 mm, have a rule of twice the width and twice the spacing on met3 and
met4, which halves their resistance there, and each is held to met3 and
met4 by a layer range of its own, which the database keeps for every later
route. Without it a feed of 2.3 mm ran 1.1 mm on met1 and its loads came
to 0.95 ns of slew at ss, and a channel line that the balance routed again
ran 1.2 of its 1.6 mm on met1 and met2 and came 0.2 ns later (run 73). The
band lines, of up to 0.8 mm, have the plain rule and the router's choice
of layers: their drivers see mostly capacitance, and held to met3 and met4
with the wide rule they made the band's taps 0.1 ns later (run 73).

The skew that remains is balanced by ECO on the routed design. Each round
reads the arrival at every ``clk_core`` register and SRAM clock pin from
the kit's extraction at the slow corner. A tap or gate is to come up until
the mean of its sinks stands 0.30 ns under the 95th percentile of all
sinks (the window), or its earliest sink stands 0.50 ns under the latest
sink of all (the floor), whichever asks more, but never so far that its
latest sink passes that reference. One that is to come up by 0.03 to
0.25 ns takes the weakest cell of its kind (``clkbuf_8`` to ``_2``,
``sdlclkp_2`` or ``_1``) that does not carry it past its target, as the
timer measures it, and one that is to come up by more, or by 0.10 ns or
more while under the floor, takes ``clkbuf_16`` cells behind it, up to
four in a chain in one round, each measured before the next. The
reference is the 95th percentile, not the latest sink, so that a few late
sinks do not send every other branch a step later; the 98th percentile
raised the mean insertion by 0.11 ns (run 57).

The window sets the mean insertion and the floor the spread. At a window
of 0.12 ns every branch came up to within about 0.3 ns of the reference,
and the mean insertion was 3.053 ns (run 70); at 0.30 ns the free
registers stay further under the gated ones. Without the floor, ten
stages of a single SRAM clock pin stayed up to 0.3 ns under the rest,
since a weaker gate or tap there adds only a few tens of picoseconds, and
the sinks spread over 0.65 ns; one buffer a round left one such pin 0.9 ns
early after the last round (run 73). A resized cell adds no cell to the
tree.

After the last ECO on the balanced layout, a leaf stage reads the kit's
extraction at ss and routes again, on met1 and met2, every clock leaf net
with a register or SRAM clock pin over 0.235 ns of slew, which maps to
the 150 ps limit at tt; the stage extracts its result and fails if any pin
is still over. The leaves are aimed at 0.22 ns, but one leaf of 28
registers that the router laid on met3 and met4 came to 0.243 ns at ss
and 154 ps at tt; on met1 and met2 it came to 0.233 ns (run 73).

The figures of the built tree are given in the README and the run records.
The sinks' spread after balance stays above the 0.25 ns of section 8: the
gated groups of 64 and 70 registers, which take a root and a level of
leaves behind the gate, and the SRAM capture registers of the channel
lines form its late tail.

8.2 Parasitics
--------------

The routed design is extracted with the kit's rules and cut resistances,
in the extractor that sign-off uses. The slow corner takes the
maximum-RC rules and the fast corner the minimum-RC rules, each in a SPEF
of its own. The layout tool's own extractor is not used after routing. On
the run 42 layout its platform rules read the wire resistance 27% to 28%
low and via3 about twelve times low, and the ``clk_core`` tree appeared
11.6% early, with 0.49 ns of skew where sign-off measured 0.221 ns. With
the kit's rules the same extractor still read the long clock nets with
about half of sign-off's coupling, and the tree 6.3% early.

Placement, clock-tree and repair estimates use per-layer values fitted to
sign-off's extraction of run 42. For each corner, a least-squares fit over
the 102,673 routed nets relates each net's total capacitance, ground and
coupling, and its summed resistance to the net's routed length on each
layer and its via count on each cut layer. The median fit error is 7.8% for
capacitance and 0.4% for resistance at the slow corner. The fitted via
resistances include the landing metal. li1 and met5 carry no signal wire,
so they keep the platform's values, and via4 takes the kit's cut
resistance. The per-layer values are given in the following table.

=========  ===============  ==============  ===============  ==============
Layer      R slow (ohm/um)  C slow (fF/um)  R fast (ohm/um)  C fast (fF/um)
=========  ===============  ==============  ===============  ==============
li1        71.76            0.1499          71.76            0.1499
met1       1.668            0.1760          0.938            0.1496
met2       1.673            0.2045          0.941            0.1565
met3       0.2296           0.2072          0.1255           0.1713
met4       0.2314           0.2289          0.1265           0.1852
met5       0.0178           0.1541          0.0178           0.1541
=========  ===============  ==============  ===============  ==============

The via resistances are given in the following table.

=========  ============  ============
Cut        R slow (ohm)  R fast (ohm)
=========  ============  ============
mcon       9.411         9.362
via        4.872         4.709
via2       3.630         3.533
via3       3.560         3.493
via4       0.380         0.380
=========  ============  ============

Wires before routing take the mean of met1 to met4, weighted by the routed
length of run 42: 1.125 ohm/um and 0.2012 fF/um for signal wires and
1.096 ohm/um and 0.2013 fF/um for clock wires at the slow corner, and
0.631 ohm/um and 0.1627 fF/um, 0.615 ohm/um and 0.1628 fF/um at the fast
one. Via resistance is left out of these, since spread along the wire it
put the estimated insertion 0.96 ns over sign-off's. A session with one
corner takes the slow values.

8.3 Path Budgets
----------------

The budgets below are checked at the first placement, and the RTL is
changed where a path misses by more than 5% of the period (0.48 ns).

============================================  ===================================
Path                                          Budget at ss
============================================  ===================================
find-first-set from the cursor and due test   one cycle, 7.37 ns
SRAM read data to capture register            half a cycle less the derated read
                                              delay, about 3.2 ns, no logic
``desc_in_*`` pin to first register           9.6 - 3.9 = 5.7 ns
``rel_out_*`` last register to pin            9.6 - 4.3 = 5.3 ns
``tod`` pin to its register                   9.6 - 4.8 = 4.8 ns
enqueue broadcast to 3,072 occupancy flops    one cycle, through a buffered tree
occupancy gate enable from the place phase    about 5.3 ns (section 2.4)
============================================  ===================================

The port budgets count from the mean arrival of the clock at the block's
port registers, which the constraints take as the reference of every input
and output delay. The chip's tree must therefore reach the ``clk_core`` and
``clk_cfg`` ports earlier than its other sinks by the block's insertion
delay, which the integration notes give for each corner and mode.

Other targets are slew 1.5 ns on data nets (1.0 ns in B0) and 0.75 ns on
clocks, static IR drop 3% per rail with 5 mW in each macro, and hold
buffers under 2% of cell area in B0. The clock tree reaches every
``clk_core`` sink, macro clock pins included, within 0.25 ns of skew at the
slow corner.

9 Revisions
===========

The block is delivered in three steppings. A0 is built by the flow from the
RTL and signed off first. B0 is made from the routed A0 layout by an ECO
that meets a tighter hold uncertainty and data slew limit, and keeps the
RTL, the clock tree, the macros, the pins and the outline of A0. B0 also
carries islands of spare cells (section 9.5). B1 is a metal-only stepping
of B0 that builds the register change of section 6.5 from those spares
(section 9.6).

9.1 Targets
-----------

B0 keeps every target of A0 except those in the following table.

=====================================  ==========  ==========
Target                                 A0          B0
=====================================  ==========  ==========
Hold uncertainty, at ss and ff         40 ps       60 ps
Max transition, data nets              1.5 ns      1.0 ns
Max transition, clock nets             0.75 ns     0.75 ns
Hold buffers, share of the cell area               under 2%
Cells moved from their A0 places                   at most 3%
=====================================  ==========  ==========

Setup stays closed in both modes at every corner. The clock tree, macros,
pins and outline of A0 are frozen in B0. Cells may be added or resized,
and no cell of A0 is removed.

9.2 Constraints
---------------

The B0 constraints of each mode are the A0 constraints with two values
changed, the hold uncertainty of every clock and the transition limit of
the design. They are written from the A0 files at every build, so that the
two revisions cannot differ in anything else.

9.3 Moves and hold buffers
--------------------------

A cell of A0 has moved when its place or orientation in B0 differs. The
limit is counted over the placed cells of the A0 database at the start of
the ECO, 102,541 in run 42. Macros and tap cells are fixed, and fill is
placed again, so they are not counted. Three percent of the placed cells
is 3,076 cells. In release 1.1 the A0 database has 105,436 placed cells
(run 48), 3% of which is 3,163, and in release 1.2 it has 100,485 (run
58), 3% of which is 3,014. Sign-off's goal keeps the 3,076 of release 1.0,
and the ECO's own count holds to 3% of its start; release 1.2's B0 moved
four cells. Every cell that the ECO keeps is locked while the added
and resized cells are legalized, so only a resized cell of A0 can move.

A hold buffer is a cell that a hold repair added. Those of the A0 flow,
its hold stage after the balance included, are found by the repair's
names (``hold`` and a number), and the ECO lists the
cells that its own hold repair adds. Their area is taken against the
standard-cell area of B0 as it is defined for utilization (section 7.3).

9.4 ECO
-------

The ECO reads the final routed A0 database with the B0 constraints. Its
timing reads the kit's extraction, maximum RC at ss and minimum RC at ff
with the kit's cut resistances, which is also what sign-off reads. Slew is
repaired to 0.9 ns, paths whose setup slack falls below 0.1 ns are sized
or buffered again, and hold is repaired at ff to 20 ps past the
uncertainty, as in the A0 flow. Every cell that the repair kept is locked
while the added and resized cells are legalized, and only the nets of
added, resized or moved cells are routed again. A further round follows,
up to five in all, while a data pin is above 0.95 ns or a slack is
negative after routing, since a net routed again can detour and miss
where the round before met.


9.5 Spare Cells
---------------

B0 carries islands of spare cells, so that a later functional change can be
made in the metal layers alone. Each island holds the cells of the
following table, placed close together in free sites, and one
``conb_1`` tie cell.

==========================  =====  ==========================================
Cell                        Count  Use in a fix
==========================  =====  ==========================================
``inv_2``                   3      polarity, the inputs of an AND-OR tree,
                                   in pairs a repeater
``nand2_2``                 2      decodes, AND and OR trees
``nor2_2``                  2      decodes, AND and OR trees
``a21oi_2``                 1      AND-OR term, carry of a compare
``o21ai_2``                 1      OR-AND term, carry of a compare
``xor2_1``                  1      count and compare bits
``mux2_2``                  1      a new select on a data path
``buf_4``                   2      a repeater on a long patch net, or on a
                                   weak B0 net that a patch taps
``sdfrtp_1``                1      a new status or control bit
==========================  =====  ==========================================

The mix follows the fixes that this block is likely to need: a decode of a
register address or a state, a compare or count bit, a select, a new flag
with the core reset, and repeaters. Built from spares alone, with a
compare and address decodes of its own, the change of section 6.5 takes
68 gates, of which 19 are NAND2, 19 INV, 15 NOR2, 8 AOI21 and 7 OAI21.
Built on the compare and decodes that B0 already has (section 9.6), it
took 41 spares in release 1.3 (run 65), and on the mended RTL it takes
46 gates and the flag's flop in 11 islands, of which 17 repeaters take
24 spares: 10 buffers, 12 inverters and two NAND2 (run 71). Most of
the spares serve as repeaters, since the B0 nets that the change taps are
driven by small cells, and its terms run some 450 um from the ingress's
compare to the register block. An island with one buffer left
that change short of repeaters near the register block (run 65), so an
island holds two buffers and two NAND2.
The gates are of strength 2, because a patch net can run some hundred
micrometres between islands, and the flip-flop is the design's own scan
cell with a reset. An island takes 46.5 um of sites, 126 um2, with the
tie cell's free site on each side.

Every input of a spare, the flip-flop's clock, reset, scan enable and scan
input included, is tied to the island's tie cell's low output. The
flip-flop is therefore held in reset with its output at 0, and draws no
clock power. Outputs are left open. The spares and the tie nets are marked
``dont_touch``. The spare flip-flops are not in the scan chains, since
their clocks are tied.

Islands are placed by the density of logic. The placed cells of B0 after
its repairs, fill, taps and diodes aside, are split into groups of about
1,000 by their positions (k-means over the cell centres, from seeds taken
evenly in the cells' own order), and an island is centred on each group.
Of the 100,368 cells, 95,567 lie in the logic band, so that it gets about
96 islands, one for each 0.02 mm2 of band. Every register must then lie
within 150 um of the centre of a complete island, measured along x plus y,
the way a patch net runs. While a register is out of reach, an island is
added at the register that brings the most others into reach. The
channels hold 947 registers along 1,400 um each, which adds about 30
islands. The result is 132 islands of 15 cells, 1,980 cells, 1.97% of
B0's placed cells (run 64).

An island's cells are placed in the nearest free sites to its centre, the
flip-flop first, and each must lie within 25 um of the centre. Cells of A0
and B0 do not move, and fill is removed before the islands are placed and
placed again after them. B0 is routed when the islands are placed, and
li1 and met1 wiring crosses many free sites. A spare's own li1 and the
flip-flop's met1 would touch it, so an island is first sought within
60 um of its centre in sites with no li1 or met1 wiring over them, and
where none is found, the nets whose wiring crosses its cells are routed
again. No spare is placed under clock wiring, which is never routed again.

The spares are placed by a step of ``make b0`` after B0's own repair
rounds. The tie nets and the crossing nets are routed there, and B0's
timing, slew and hold are read again on the kit's extraction. A crossing
net routed around an island can come out longer than its driver takes,
so while a data pin is above 0.95 ns the step repairs slew as the ECO's
rounds do, with the spares and every kept cell locked, and routes the
nets of the changed cells again, up to two rounds. The spares are not
counted as hold buffers. ``make b0-checks`` checks the spare count
and mix of each island, its ties and the reach of every register.

The router sees the cells through their LEF views, which carry no mcon,
and it can fill a notch of a net's met1 at a met1 pin with an L1M1 via.
Such a via beside a cut inside the cell joins that cut into one mcon
longer than 0.17 um, against rule ct.1_b. A last step of ``make b0``,
run again after B1's ECO, lists every routed mcon via that partly covers
a cut of the cell below it, read from the cells' GDS. Where the via's
net already reaches that met1 pin in met1, the via is replaced by a met1
patch of its own met1 shape, so the notch stays filled. Any other case
stops the build. B0 had one such via, left by the slew round's routing
(run 72).

9.6 B1
------

B1 is made from the routed B0 layout by a metal-only ECO that builds the
change of section 6.5 from spare cells. No cell is added, removed, moved
or resized, and only the nets that the change touches are routed again,
on met1 to met3. met4, via3, via4 and met5 are held, and so are the base
layers. The changed masks are mcon with its li1 pad on the cell pins,
met1, via, met2, via2 and met3.

The RTL change is a patch in ``eco/`` that make applies to a copy of the
RTL, the testbench and the model, so that A0 and B0 still build from
``rtl/``. The patched RTL is synthesized as A0's RTL is, and the result is
the reference of B1's equivalence proof.

The change touches six registers. ``store_full_seen`` is new, and the next
states of ``read_data`` bits 1, 8, 12, 13 and 15 change. Each changed bit
gains one term, which is ORed into its present next state, as shown in the
following table, where ``old`` is the net at the flip-flop's data input in
B0.

====================  ==========================================================
Register              Next state in B1
====================  ==========================================================
``store_full_seen``   ``full`` or (``store_full_seen`` and not ``clear``)
``read_data[1]``      ``old`` or (``accessing`` and address 0x001 and
                      ``store_full_seen``)
``read_data[8]``,     ``old`` or (``accessing`` and address 0x000)
``[12]``, ``[13]``,
``[15]``
====================  ==========================================================

Here ``full`` is ``free_count`` not above ``pending``, and ``clear`` is
``accessing`` and ``access_write`` and address 0x001 and
``access_wdata[1]``. The terms are exact, for reads and writes alike. The
register port loads ``read_data`` in every register cycle, a write
included, and at addresses 0x000 and 0x001 no memory is the target, so a
register cycle is ``accessing`` alone, and the present value of the
changed bits is 0 there.

B0 already computes ``full`` for the ingress, and the decodes of addresses
0x000 and 0x001 for the read data, so the change reuses those nets. A
script simulates the data cones of ``desc_in_ready`` and of ``read_data``
bits 3 and 0 in B0's netlist from 8,192 random register states, half of
them with every input bus below 4, so that a decode of a small address
and a compare of near values are seen both ways. It finds the fewest
nets, at most five, of which each term is a function. A set with a net
whose wiring uses met4, which would need a branch, is taken only where no
set of nets without met4 serves with one net more. A net is passed
over where its driver's load limit at ss is below its present load and a
branch to the nearest spare, each estimated from B0's placement at
0.2 fF a micrometre of half perimeter, the branch half again longer
among the held wiring, and 4.5 fF a pin. ``full`` is then a function of
``pending[10]``, ``free_count[10]``, the compare of bits 9 and 10 and the
compare of the lower bits, address 0x000 of one net and address 0x001 of
two. The equivalence proof of B1 covers the choice.

Each ORed term joins its register at an input of the register's last
gate, not after it, since the read paths into ``read_data`` leave as
little as 0.25 ns of setup slack in B0. A second script reads B0's slack at
the gate's inputs on the kit's extraction, and takes the input with a
nanosecond of slack or more whose net, ANDed with the term's complement
or ORed with the term, gives the new next state on every sample of the
same kind of simulation. All five bits take the term at their gate's B1
input, which holds the register's own value, with about 4.5 ns of slack.

The change is written as ``eco/b1_cone.sv`` and ``eco/b1_patch.sv`` over
those nets and synthesized onto the spare types alone. A script maps each
gate, in order from the inputs, onto the nearest free spare of its type to
the middle of its placed neighbours, B0 nets weighing three times, and
then moves each gate twice more to the spare nearest the middle of all its
neighbours. An island gives at most six spares to the change, so that the
new nets do not crowd the routing around one island. A net that a gate of
the change drives gets a repeater where its estimated load passes a third
of its gate's limit: the free spare buffer, or pair of inverters of one
island, that leaves the larger of the two parts' loads smallest, each
against a third of its own driver's limit. Both parts are judged again,
up to three repeaters on one net. The flag's data input and a changed
register pin count among a net's loads, and the flag's output among the
drivers. A B0 net whose branch would add more than 15 fF gets a repeater
beside the pin that the branch starts from. A B0 register output is taken from its own net or from a
buffer's output that carries it, whichever lies nearest, and one whose
wiring uses met4 is passed over while another serves.

The flag's flip-flop is the spare ``sdfrtp_1`` nearest to ``read_data[1]``,
the one register that reads it. It joins the design as follows.

* Clock and scan: ``read_data[1]`` becomes its scan successor, where its
  clock leaf is an ungated ``clk_core`` leaf and its clock and scan input
  nets have no met4 wiring, and otherwise the nearest scan flip-flop that
  meets those terms. The flag takes the successor's clock leaf and its scan
  input net, and drives the successor's scan input, so that chain is one
  flop longer. Hold between the flag and its reader and successor then
  rests on one leaf's skew.
* Reset: the nearest net of the synchronized core reset's buffer tree,
  which lies behind the test-mode bypass of the reset synchronizer.
* Scan enable: the nearest net of the ``scan_en`` tree.

New nets and nets that lose a pin are routed in full on met1 to met3, and
so are B0 nets that only gain pins, unless their wiring uses met4. Such a
net keeps its wiring, and a branch is routed from its pin nearest to the
new ones. None of the nets routed in full has met4 wiring in B0, so met4
stays as it is. The changed nets are routed in a separate session that
holds every other net's wiring as fixed shapes. Where the router cannot
close among the held wiring, the held nets within 3 um of the violations
that have no met4 are let go and routed again with the changed nets,
those driven by cells of strength 0 or 1 last, and the route starts over,
up to four times. The branches are routed after the other changed nets,
with those held too. While the others are routed, the wiring of a
branch's net over its anchor pin is held as well, so that none of them
runs where B1 keeps that wiring; it is taken away only for the branch,
which must reach the pin through it. The wiring of the changed, the
released and the branch nets is then put into B1's layout. A branch's via that stands within 0.7 um of the
net's own via on the same pin is replaced by metal to that via, since the
two cuts would be too close.

The new and the rerouted nets are timed at ss and ff with B0's
constraints on the kit's extraction, and B1 is signed off as a level of its
own, with its own frozen table against B0's layout. Its own checks are the
equivalence with the patched RTL, proved in two steps through the patched
RTL's own synthesis (the patched RTL against that netlist, and that
netlist against B1's), the patched testbench, and the scan,
reset and gate-enable runs on B1's netlist, with the chain lengths of the
ECO.
