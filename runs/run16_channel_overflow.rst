.. ============================================================================
.. run16_channel_overflow.rst   Channel overflow of the placed design
.. ============================================================================

==========================================
Runs 16 to 28: Channel Overflow
==========================================

1 Result
========

Finding R9 asks for a global route of the placed design with no overflow in
the channels, against the capacity left after the layer adjustments (45% on
met1, 35% on met2, 10% on met3 and met4), which stayed as they were. Run 28
brings the channels from 2,700 tracks of overflow in run 15 to 2 tracks, on
two gcell edges of one track each at the corner where ``u_link`` meets the band
(x = 607 um, y = 2,008 to 2,021 um). The target is therefore not met yet. The
whole die overflows by 7,087 tracks in the route of the placed design and by
7,893 after the repair on the routes, almost all of it on met2 in the logic
band, where met4 is 49% used (6,848 of the 7,087 tracks are on met2, 21 on
met4). The tightest gcell is at 107% of the adjusted capacity, and 0.3% of
the die lies above it. The router's lines stand in ``tools/log_excerpts.rst``.

``flow/congestion_map.py`` now counts a gcell as a channel when it lies east
of the west edge of the macro column beside it, and reads the router's own
overflow of each edge. Run 15's figures below are counted that way, so they
differ from those in its own record.

2 Cause
=======

The capture registers were moved beside the SRAM pins only after global
placement, by following each read data net to its first load. Timing-driven
placement had already put a buffer on most of these nets, so the move took
the buffer and left the register where the placer had put it: in run 15,
``u_bucket_2``'s registers stood between x = 666 and 2,090 um and between
y = 267 and 1,458 um. The logic that joins the read data of the five bucket
macros for ``dls_enqueue`` and ``dls_release`` then followed the registers
into the channels east of the gap, and its nets ran north and south through
the 40 um gap between the columns (``net13060`` from an ``a22oi`` at
(1054, 1458) um to one at (1424, 1001) um).

At the west ends of the channels between rows 1 and 2 and between rows 2
and 3, the step where ``u_link`` stands 64 um west of its neighbours lay
outside the channel blockages, so the band's cells filled it at full density.

3 Fixes
=======

Each run made one change, given in the following table. Runs 18, 23, 24 and
27 were taken back; run 26, the first clock trees on run 25's placement, has
a record of its own.

=====  =====================================================================
Run    Change
=====  =====================================================================
16     Each capture register and its enable multiplexer are placed beside
       their pin before global placement and held there during it.
17     Channels and strips take no cells in global placement (was 10%).
18     The placer given the global route's layer adjustments (taken back).
       ``-routability_driven`` alone had given the same placement as run 17.
19     Placement density 0.50, just above the band's mean of 0.48 (was 0.55).
20     ``u_profile`` placed MX, so its ``din0`` and ``dout0`` pins face the
       strip above row 1 and its ``dout1`` pins the channel below.
21     Placement by wire length alone, without timing weights.
22     Each channel blockage reaches from the westmost macro of its two rows
       and over the full height between them.
23     Cells left over macros or in channels moved to the band's edge before
       legalization (taken back).
24     A buffer at the channel's mouth behind each capture register (taken
       back).
25     Global placement runs down to 5% density overflow (was 10%).
27     An exclusive region over the channels, holding the capture registers,
       for the stages after global placement (taken back).
28     The gap beside the empty bucket slot blocked too, since rows stand in
       its east half, where 49 to 60 cells had been placed.
=====  =====================================================================

The figures of the runs are given in the following table. The total is the
route of the placed design; the regions are counted from the report after
the repair on the routes, the only one that runs 15 to 24 kept.

=====  ========  ========  ==========  ========  ===========  ==========
Run    Total     After     Channels    Band      Over macros  WNS after
       (tracks)  repair                                       route (ns)
=====  ========  ========  ==========  ========  ===========  ==========
15     7,422     4,603     2,700       4,069     606          0.000
16     13,446    n/r       4,052       8,450     656          0.000
17     19,950    19,579    300         18,155    9            0.000
18     21,143    20,607    n/r         n/r       n/r          0.000
19     3,243     4,997     374         4,611     12           0.000
20     20,253    20,281    8           18,930    4            0.000
21     5,391     6,638     6           6,632     0            0.000
22     4,050     6,878     7           6,871     0            0.000
23     9,245     10,236    2           10,230    4            0.000
24     10,949    11,318    8           11,310    0            -0.513
25     5,108     6,856     7           6,849     0            0.000
27     8,982     11,007    1,371       9,535     101          -0.425
28     7,087     7,893     10          7,879     4            0.000
=====  ========  ========  ==========  ========  ===========  ==========

Run 16 put every bucket register in its own channel, but the joining logic
moved into the channels with them and the gap at row 5 overflowed. Run 17
emptied the channels. The band then overflowed far more, and runs 19 to 21
showed why: the band's overflow swings by a factor of up to six between
placements that differ in the seed or in one macro's orientation. Run 20
cleared the channel between rows 1 and 2 but drew a bad placement of the
band; with seeds 2 and 3 the same settings gave 17,308 and 10,548 tracks,
and 7,815 and 1 of them in the channels, because a crowded band spills its
nets into the channels' mouths. Placement by wire length (run 21) gave 5,391
and, with seed 2, 8,803 tracks, with 6 and 23 in the channels, and it meets
timing after the stitch stage's repair, so it was kept. Runs 23 and 24 each
crowded the band's edge and were taken back. In run 27 legalization moved
the cells that the region shut out by up to 1,468 um, and the west end of
the channel between rows 1 and 2 and the gap at row 5 overflowed again.
Run 25 with seed 3 had left 186 tracks in the gap at row 5, whose nets led
to 60 cells in the 10 um of rows beside the empty slot, and run 28 blocked
them.

4 Runs 25 and 28
================

Because the placement's seed moves the overflow so much, runs 25 and 28
were also placed with seeds 2 and 3. Their routes of the placed design are
given in the following table.

=====  ======  ==============  ==================
Run    Seed    Total (tracks)  Channels (tracks)
=====  ======  ==============  ==================
25     1       5,108           7
25     2       9,427           4 (after repair)
25     3       14,322          186 (after repair)
28     1       7,087           2
28     2       9,479           4
28     3       12,543          2
=====  ======  ==============  ==================

With run 28's settings the channel overflow is one track on each of two to
four gcell edges in every seed, all at the corners where the channels
between rows 1 and 3 open into the band beside ``u_link`` and ``u_profile``,
where a gcell is cut by a macro edge. The total moves with the seed as much
as before.

The figures of run 28 against run 15 are given in the following table.

====================================  ===========  ===========
Figure                                Run 15       Run 28
====================================  ===========  ===========
Overflow, placed design (tracks)      7,422        7,087
Overflow after repair (tracks)        4,603        7,893
Channel overflow after repair         2,700        10
Tightest gcell                        175%         107%
Die above adjusted capacity           1.6%         0.3%
Placed WNS / TNS (ns)                 0 / 0        0 / 0
Hold, placed, ideal clocks (ns)       +0.319       +0.163
WNS / TNS after route repair (ns)     0 / 0        0 / 0
Utilization (section 7.3)             35.9%        35.9%
====================================  ===========  ===========

The placement (``placed_layout.png``) and the overflowing gcells of the
placed design's route (``global_route_congestion.png``: yellow up to 110%,
orange up to 130% and red above, of the adjusted capacity; macros in blue)
are from run 28, made by ``make pictures``.

5 Open
======

The logic band carries almost all of the overflow, on met2, while met4 has
room, and its overflow follows the placement's seed more than any setting
tried here. The channel figure follows it, since a crowded band spills into
the channels' mouths. The bucket macros' shared address and write data nets
still run in the gap between the columns, and a buffer for each macro at the
channel mouths would move their trunks into the band, which has no room for
them. Clock tree synthesis and detailed routing were not part of these runs,
so no DRC count exists and the effect of the overflow on detailed routing is
not known.
