.. ============================================================================
.. interface.rst   Yurt-DLS ports, registers and access rules
.. ============================================================================

==========================
Yurt-DLS Interface
==========================

1 Descriptor Port
=================

The buffer manager offers descriptors on an 80-bit valid/ready port on
``clk_core``. A descriptor is taken on each rising edge of ``clk_core`` where
``desc_in_valid`` and ``desc_in_ready`` are both high. ``desc_in_data`` and
``desc_in_valid`` must hold while valid is high and ready is low.

The fields are given in the following table.

=======  ======================  =============================================
Bits     Field                   Use
=======  ======================  =============================================
79:48    arrival time            ns, in the timebase of ``tod``
47:42    emulated link           0 to ``NUM_LINKS`` - 1
41:33    flow hash               index of the flow table
32:19    length                  bytes, 0 to 16,383
18:0     buffer handle           returned unchanged
=======  ======================  =============================================

Times compare modulo 2^32 (section 3), so the release time, the horizon and
the flow order hold as stated for arrival times within 0.5 s of ``tod``.

At most one descriptor is taken in every four cycles, because
``desc_in_ready`` is low in the three cycles after each transfer. A ready
cycle without a transfer is followed by one low cycle, so with
``desc_in_valid`` low the ready toggles. It is low while ``rst_core_n`` is
asserted, while the store has no free descriptor left for the next one, and
while the enqueue holds a descriptor whose bucket is still occupied by older
times. In functional mode ``desc_in_ready`` rises at the third ``clk_core``
edge after the release of ``rst_core_n``, edge 1 being the first rising edge
after it, or one edge later where the synchronizer resolves late. With
``desc_in_valid`` held high and none of these, it is high in exactly one
cycle of every four, which is 26.04 Mpps.

A descriptor whose link is ``NUM_LINKS`` or above, or disabled in
``LINK_CTRL``, is taken, discarded and counted in ``DROP_COUNT``. Its buffer
handle is not returned on the release port. A descriptor for an enabled link
is released exactly once.

2 Release Port
==============

Released descriptors leave on a 40-bit valid/ready port on ``clk_core``.
``rel_out_valid`` and ``rel_out_data`` come from registers and hold while
``rel_out_ready`` is low. ``rel_out_ready`` may be held low for any time;
the block then keeps its descriptors, and ``desc_in_ready`` falls once the
store is full.

=======  ======================  =============================================
Bits     Field                   Meaning
=======  ======================  =============================================
39       horizon flag            the release time was past the horizon and
                                 was clamped to it
38:33    emulated link           as given
32:19    length                  as given
18:0     buffer handle           as given
=======  ======================  =============================================

3 Time of Day
=============

``tod`` is the time in ns, modulo 2^32, sampled on every rising edge of
``clk_core``. It must advance by less than 16 ns between two edges, and it
may step by any amount below that. The arrival time of a descriptor is in
the same timebase. Times compare modulo 2^32, so a time is taken as later
than another when their difference, as a signed 32-bit number, is above
zero.

4 Release Time
==============

4.1 Delay and order
-------------------

Each descriptor on an enabled link gets a release time R as the
specification's section 5.2 gives it: a random sample of the link's profile,
correlated with the link's last sample, plus the base delay and the
serialization time, saturated at 3 x 2^29 ns, added to the arrival time. On a
link whose ``SETTINGS`` ordered bit is set, R is then raised so that no
descriptor leaves before an earlier descriptor of its flow hash on the same
link (specification, section 5.3). The flow table is shared by the ordered
links, so a descriptor can be raised by another link's descriptor of its
hash, but descriptors of different links keep no order.

4.2 Release bucket
------------------

The link's wheel has 64 buckets of 2^s ns. A descriptor is placed in the
bucket of R, counted from the bucket of ``now`` when it is placed. A
descriptor whose bucket lies more than 63 buckets ahead is placed in the
bucket 63 ahead, gets the horizon flag, and counts one in its link's
``HORIZON_COUNT``. A descriptor whose bucket has already passed joins that
bucket while it is still undrained, and otherwise the oldest undrained
bucket, and leaves as soon as the release port allows.

A bucket is due once ``now`` has reached its start. Its descriptors leave in
the order they were placed, the first one within six cycles of the bucket
becoming due when nothing contends. Due buckets of different links are
served round-robin, and due buckets of one link in bucket order.
Round-robin applies when the pick grants. Up to three buckets granted
before, besides the one being walked, leave ahead of a link that falls due
later.

4.3 Release after contention
----------------------------

Cycle 0 of a bucket begins at the first rising edge of ``clk_core`` whose
sampled ``tod`` is at or past the bucket's start, because that edge loads
``now``. Without contention the first descriptor is valid on ``rel_out`` in
one of cycles 1 to 6. A bucket can also become due while back-pressure or
other due buckets keep the release engine busy. The port counts as busy in a
cycle in which ``rel_out_valid`` is high or ``rel_out_ready`` is low, and the
following rules then bound the wait.

1. The first descriptor of a due bucket is valid on ``rel_out`` no later
   than cycle 6 of the bucket or the third cycle after the last busy cycle,
   whichever is later.
2. From cycle 6 of a bucket until its first descriptor is valid, the port is
   therefore never idle for three cycles in a row.
3. The rules hold while no enqueue is in progress, which is the case when no
   descriptor was taken in the last 480 ns and none waits in the enqueue for
   a bucket that older times still hold. An enqueue reads the bucket table
   on the port that the release engine takes its grants on, and can hold a
   take for some cycles.

The limit of three cycles follows from the specification, section 5.5. The
list walk shows a descriptor every two cycles. A granted link stays masked
until the cycle after the release engine has cleared its occupancy bit, so
two buckets of one link are taken at least three cycles apart. Buckets of
one link that hold one descriptor each leave three cycles apart when they
fall due with the port free, and two cycles apart, at the walk's rate, when
both were taken while the port was held.

5 Register Port
===============

5.1 Handshake
-------------

The register port is a four-phase handshake on ``clk_cfg``.

1. The user sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. They must hold until ``cfg_ack`` has risen.
2. The block makes the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The user drops ``cfg_req``.
4. The block drops ``cfg_ack``. The next request may then be raised.

``cfg_ack`` rises at most five ``clk_cfg`` edges after the first edge that
samples ``cfg_req`` high, and at most seven for a word of ``u_link`` during
traffic. Each synchronizer that resolves late adds one edge.

5.2 Registers
-------------

Addresses are word addresses. The registers are listed in the following
table; n is a link and p a profile.

==================  ======  =====================  ==========================================
Address             Access  Name                   Contents
==================  ======  =====================  ==========================================
0x000               RO      ``ID``                 0x444C0000 + ``NUM_LINKS``, with the
                                                   stepping code in [15:8] (5.3)
0x001               RO      ``STATUS``             [0] the last ``LINK_CTRL`` write refused
                                                   its width; [1] store-full flag in B1
                                                   (5.3)
0x002               RW      ``SEED``               random state; a written zero loads 1;
                                                   reset value 0x2545F491
0x003               RO      ``ENQUEUE_COUNT``      descriptors placed in the wheel
0x004               RO      ``RELEASE_COUNT``      descriptors transferred on the release
                                                   port, counted at the transfer
0x005               RO      ``DROP_COUNT``         descriptors discarded
0x006               RO      ``FREE_COUNT``         free descriptors, 0 to 1,024
0x100 + n           RW      ``LINK_CTRL[n]``       [0] enable, [12:8] bucket width s;
                                                   reset value 0x00000400
0x200 + n           RW      ``HORIZON_COUNT[n]``   descriptors clamped at the horizon;
                                                   a write clears it
0x400 + 4n          RW      ``BASE_DELAY[n]``      ns
0x401 + 4n          RW      ``SETTINGS[n]``        [3:0] profile, [15:8] correlation factor,
                                                   [16] ordered
0x402 + 4n          RW      ``BYTE_TIME[n]``       [15:0] ns per byte in units of 1/256 ns
0x403 + 4n          RW      ``LAST_SAMPLE[n]``     last correlated sample, ns
0x800 + 32p + i     RW      ``PROFILE[p][i]``      point i of profile p, ns
==================  ======  =====================  ==========================================

Unlisted addresses, and links at or above ``NUM_LINKS``, read zero and
ignore writes. Counters are 32 bits and wrap. The words from 0x400 up are
held in SRAM, are not cleared by a reset and must be written before a link
is enabled. Reserved bits read as written in SRAM words and as zero in
flops.

5.3 Differences by Stepping
---------------------------

The steppings differ only in the registers of the following table. A0 and
B0 are built from the same RTL. B1 is a metal-only change of B0.

==================  ======================================  ======================================
Register            A0 and B0                               B1
==================  ======================================  ======================================
``ID[15:8]``        0x00 (``ID`` = 0x444C0028 at 40 links)  0xB1 (``ID`` = 0x444CB128 at 40 links)
``STATUS[1]``       reads 0, writes are ignored             store-full flag, write 1 to clear
==================  ======================================  ======================================

In B1 ``STATUS[1]`` is set in every ``clk_core`` cycle in which no free
descriptor is left for the ingress, that is, in which ``FREE_COUNT`` less
the descriptors accepted and not yet placed is zero. It is set whether or
not a descriptor is offered, and it stays set after the store drains. A
register write to ``STATUS`` with bit 1 at 1 clears it, and a write with bit
1 at 0 leaves it. When the set and the clear fall in the same cycle, the
flag stays set. ``rst_core_n`` clears the flag, and a reset of
``rst_cfg_n`` alone leaves it. ``STATUS[0]`` has the same meaning in every
stepping, and a write to ``STATUS`` never changes it. The count of
descriptors accepted and not yet placed falls one cycle after
``FREE_COUNT`` does, so the flag is also set when a descriptor is placed
with two free, and then reads 1 with ``FREE_COUNT`` at 1.

Software that polls ``FREE_COUNT`` sees a live value and cannot tell
whether the store ran out between two reads. The flag holds that event
until software clears it. Software tells the steppings apart by
``ID[15:8]``.

5.4 Bring-up
------------

After reset every link is disabled with s = 4. Software writes the profiles,
each link's four ``u_link`` words, and then ``LINK_CTRL`` with the width and
the enable bit. A link's bucket width must be chosen so that its delays fit
its horizon of 63 x 2^s ns.

6 Requests That Meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, either outcome can occur, and
nothing else.

==========================================  ====================================================
Requests                                    Outcome
==========================================  ====================================================
Enqueue and release on one bucket of one    If the release engine has detached the bucket's list
link                                        first, the new descriptor starts a new list in that
                                            bucket, which becomes due again at once and leaves
                                            after the detached list. Otherwise the descriptor is
                                            appended and leaves with the list. A detached list is
                                            never appended to, and a bucket is never released
                                            twice. Which of the two happens is free.
Two descriptors of one link back to back    The second uses the last sample that the first wrote.
                                            Both are placed in the order taken.
Two descriptors of one flow back to back    The second is raised against the release time that
on an ordered link                          the first wrote back, so it never leaves first.
Two descriptors of one flow in one bucket   They leave in the order taken.
A register write to ``BASE_DELAY``,         A descriptor in flight uses either the old or the new
``SETTINGS``, ``BYTE_TIME`` or ``PROFILE``  value of each word it reads; the order is free for
during traffic                              each word alone. Descriptors taken after ``cfg_ack``
                                            has risen use the new value.
A register write to ``LAST_SAMPLE[n]``      The write and the descriptors' own updates are
during traffic on link n                    applied in some order; each descriptor correlates
                                            against one of the values. The order is free. A
                                            descriptor that read the old value before the
                                            write can write its sample after it, so the write
                                            can be lost while link n carries traffic.
A ``LINK_CTRL[n]`` write that changes the   Refused while link n has an occupied bucket or a
width                                       descriptor between its offset calculation and its
                                            occupancy update: the old width stays, the enable
                                            bit is taken, ``STATUS[0]`` is set. Otherwise taken,
                                            ``STATUS[0]`` cleared, and link n's cursor starts at
                                            the bucket of ``now`` in the new width.
A ``LINK_CTRL[n]`` write of the width       Never refused, also while link n is occupied. The
already applied                             enable bit is taken and ``STATUS[0]`` is cleared.
A write of 1 to ``STATUS[1]`` in a cycle    The flag stays set (B1).
in which no free descriptor is left
A read of ``STATUS`` in the cycle in which  Bit 1 may read 0, since the flag is set at the end
the store runs out                          of that cycle. It reads 1 from the next access on
                                            (B1).
A ``LINK_CTRL[n]`` write that disables      The enable is checked once, in the cycle after a
link n during traffic                       descriptor's transfer. Descriptors taken after
                                            ``cfg_ack`` has risen are discarded, and a
                                            descriptor that passed the check is released, as
                                            are those already queued.
A ``HORIZON_COUNT[n]`` write in the cycle   The counter ends at zero.
of a clamp on link n
A ``SEED`` write during traffic             The descriptors taken after ``cfg_ack`` has risen
                                            draw from the new state; a descriptor in flight draws
                                            from either. The order is free.
A register access while ``rst_cfg_n`` is    No access is acknowledged while ``rst_cfg_n`` is
asserted                                    asserted; the user holds ``cfg_req`` low. An access
                                            that the core had started completes, and its
                                            completion is discarded. After the reset the first
                                            request is made and acknowledged once.
A register access while ``rst_core_n`` is   ``cfg_ack`` does not rise while the core is in
asserted                                    reset. A request that is high during or after the
                                            core's reset is made once the core is out of reset,
                                            and then acknowledged. A request whose access was
                                            made before the reset may be made twice; a repeated
                                            write has the same effect as one, and no read
                                            changes state.
A descriptor offered while ``rst_core_n``   Not taken: ``desc_in_ready`` is low.
is asserted
==========================================  ====================================================

7 Resets
========

Each reset's effect and minimum length is given in the specification,
section 2.2. In short: ``rst_core_n`` lasts at least 8 ``clk_core`` cycles
and loses every descriptor in the block, and ``rst_cfg_n`` lasts at least 4
``clk_cfg`` cycles, with ``cfg_req`` held low, and leaves traffic
undisturbed. An access may start in the first ``clk_cfg`` cycle after
``rst_cfg_n`` is released, and a descriptor may be offered in the first
``clk_core`` cycle after ``rst_core_n`` is released; it is taken once
``desc_in_ready`` rises.

In functional mode the register side leaves reset at the second rising edge
of ``clk_cfg`` after the release of ``rst_cfg_n``, where edge 1 is the first
rising edge after the release. It forwards no request before it has seen the
core idle through a two-flop synchronizer. The core needs at least four
``clk_core`` edges to take a forwarded request through its own two-flop
synchronizer, make the access and raise its completion. That is more than
three ``clk_core`` periods (28.8 ns), which is longer than one ``clk_cfg``
period, so the completion cannot be captured at the first ``clk_cfg`` edge
after the request is forwarded, at any phase of the two clocks. The edges
are given in the following table for a request that is high from the first
cycle after the release (sampled high at edge 2).

=========  ===================================================================
Edge       Register side
=========  ===================================================================
1, 2       held in reset by its synchronizer
3, 4       core's idle state passes the two-flop synchronizer
5          armed
6          request forwarded to the core
7          request passes the core's synchronizer, access made
8, 9       completion passes the two-flop synchronizer, at the earliest
10         ``cfg_ack`` rises, at the earliest
=========  ===================================================================

``cfg_ack`` is therefore low from the release of ``rst_cfg_n`` up to edge 10,
and rises at edge 10 at the earliest, whatever the request, its timing and
the phase of ``clk_core``. A word in SRAM, traffic on ``u_link``, a core
reset or a synchronizer that resolves late can only make it later. In test
mode the reset synchronizer is bypassed and this bound does not apply.
