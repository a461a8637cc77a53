.. ============================================================================
.. run29_detailed_route.rst   First detailed route after the clock trees
.. ============================================================================

=====================================
Run 29: First Detailed Route
=====================================

1 Result
========

Run 29 takes the clock-tree database of run 28's placement through the
stages that follow it (``make detail-route``, ``flow/detail_route.tcl``). The
design is globally routed again with the trees in place and the constraints
read with the trees built, repaired on the global routes with the slow and
fast Liberty loaded together, protected against antennas, routed in detail
on met1 to met4 and filled. Every step saves its own database and DEF in
``build/flow/detail_route``.

The detailed route finished with no violation by the router's own checker,
in 15 to 20 s on ten threads, and no antenna violation is left. Setup and
hold are met at every stage after the repair, the routed figures on
extracted parasitics included. The whole target took under a minute.

The clock-tree database was the standing one, built on run 28's placement,
whose log gives setup slack +0.807 ns at the slow corner and hold slack
+0.035 ns at the fast corner. Because ``tools/tools.mk`` changed, the stamps
of the stitch and clock-tree stages are stale, so the run was made with
``make -o build/flow/clock_tree/clock_tree.odb detail-route THREADS=10``,
pinned to ten cores. A plain ``make detail-route`` will first rebuild the
stitch and the trees, which was not tried.

2 Stages and Times
==================

The wall time of each step in the last run is given in the following
table. Five complete and two stopped runs took 37 to 55 s each, and the five
complete ones wrote the same routed DEF.

=======================================  ==========  ===============================
Step                                     Wall (s)    Note
=======================================  ==========  ===============================
Global route                             4.9         9,128 tracks of overflow
Repair of slew and load                  1.5         66 buffers, 58 cells resized
Setup repair                             9.2         1,066 buffers in, 338 out
Hold repair                              0.8         308 buffers
Incremental global route                 0.8         8,612 tracks of overflow
Antenna check, repair and check          0.8         163 diodes, 65 repeaters
Detailed route and its antenna cure      20.0        peak memory 2.3 GB
Fill                                     0.2         257,816 fill cells
Extraction and parasitics file           5.8
Router's rule check of the final design  0.9         0 violations
Whole target                             55          five databases and DEFs written
=======================================  ==========  ===============================

The global route of the trees overflows by 9,128 tracks against the
adjusted capacity, against 7,087 for the placed design of run 28, and 8,841
of them are on met2. The tightest area lies at (455, 1,960) to (483,
1,987) um in the logic band, at 107% of what the detailed router can fill,
and 0.5% of the die is above 100%. No gcell edge is short of real tracks.

3 Timing
========

The worst slacks after each stage are given in the following table. TNS is
0 ns from the repair on. Global-route figures use wire estimates of the
global routes, and the routed figures use the platform's extraction rules.

==========================  ============  ============  ============
Stage                       Setup (ns)    TNS (ns)      Hold (ns)
==========================  ============  ============  ============
Clock trees (input)         +0.807        0.000         +0.035
Global route                -1.163        -23.898       +0.052
Repair on global routes     +0.387        0.000         +0.149
Antenna repair              +0.197        0.000         +0.149
Detailed route, extracted   +0.547        0.000         +0.109
==========================  ============  ============  ============

Before the repair, 119 endpoints failed setup, the worst from
``u_enqueue.place_slots[51]`` to ``u_wheel.g_link[6].u_scan.occupancy[51]``.
After the repair the worst path runs from ``u_enqueue.offset_link[3]`` to
``u_enqueue.step_lag[23]``, and the antenna repair took 0.19 ns of its slack.
On the routed design the worst setup path ends at
``u_wheel.g_link[8].u_scan.due`` and the worst hold path at
``u_order.pending_old_time[2][4]``.

The scan output gates broke the 1.5 ns slew limit by up to 7 ns on the
global routes, and the repair mended them. The hold repair came after it,
so one hold buffer in front of ``u_ingress.now[28]`` was left with a slew of
2.13 ns and a load of 0.12 pF (limit 0.08 pF) on the global routes, and one
other net 0.05 ns over the slew limit. On the
extracted design no slew, capacitance or fanout limit is broken.

The skew report of the routed design gives 1.492 ns for ``clk_core`` at the
slow corner, between a register at 4.40 ns and the clock gate
``u_regs.g_horizon[39].u_clock_gate.u_cell`` at 3.08 ns. It counts clock-gate
pins, so the skew between registers was not read from it.

4 Antennas
==========

The antenna counts after each step are given in the following table.

=======================================  ===========  ===========
Step                                     Nets         Pins
=======================================  ===========  ===========
Global route                             26           27
Repair with a 30% ratio margin           1            2
Detailed route and its antenna cure      0            0
=======================================  ===========  ===========

The net left after the repair drives ``din0[19]`` of both ``u_bucket_1`` and
``u_bucket_3`` across the gap between the columns, with a side-area ratio of
3,447 on met4 against 3,313. It relies on the SRAM abstracts' added gate
area. At the end of the route, the router found 1,036 antenna violations
and cured them with 873 metal jumpers, 381 diodes and 11 repeaters, after
timing had been repaired. The final database holds 364 diodes, fewer
than the 544 that the two steps report as inserted; the difference was not
traced.

5 Detailed Route
================

The violation count of each pass of the detailed router is given in the
following table. Passes 5 to 8 stayed at 0, and so did the count after the
antenna cure.

=====  ===========  =====================================================
Pass   Violations   Largest classes
=====  ===========  =====================================================
0      6,591        spacing 1,747 and shorts 1,204 on met1, shorts 1,387
                    on met2, shorts 576 on met4
1      3,644        shorts 935 on met1 and 868 on met2, spacing 783 on met1
2      1,695        shorts 418 on met1 and 400 on met2, spacing 315 on met1
3      745          shorts 206 on met1 and 190 on met2, spacing 125 on met1
4      241          shorts 83 on met2 and 62 on met1
5      0
=====  ===========  =====================================================

The router kept to met1 to met4 (no wire on met5) with 6,722,416 um of wire
and 984,663 vias, and 0.0% of the wire lies off the tracks. The clock nets'
non-default spacing could not be kept at 39 places, and 50 um of their
wire is written as taper. The router's lines stand in ``tools/log_excerpts.rst``,
section 6.

The stop file of the router was tried twice by stopping it in its fourth
pass. It left 1,642 and 1,530 violations, and named spots with more nets than
tracks in the logic band, at (166, 2,221), (300, 2,858), (236, 2,232),
(453, 1,949) and (526, 195) um, the fourth beside the tightest area of the
global route. The extraction then failed on the open and shorted nets, so
the target failed.

6 Faults Found and Mended
=========================

The following faults were found in the stage and mended in it.

=====  =====================================================================
Fault  Change
=====  =====================================================================
1      The nine scan output gates, made in the database by the stitch stage,
       had 36 supply pins on no net, which the router's checker warned of.
       ``global_connect`` now runs after fill, and the final database has no
       supply pin off its net.
2      The final database and DEF were first written after the extraction,
       which drops the router's patches. They are now written before it.
3      ``final.odb`` stood after a failed run, so make took the stage as
       done. The target now removes it when the script fails.
=====  =====================================================================

7 Not Run
=========

No sign-off check was run on this layout, so routing, antennas, the power
grid, DRC, LVS and timing are judged here only by the router's own checker,
the antenna check and the timer of the layout tool. Placement, wiring
(opens, dead ends and rings by metal), supply pins, the rule check and the
antenna check were read once more on ``final.odb`` in a separate session,
with no fault. The routed timing rests on the platform's single set of
extraction rules, read for both corners, and on the SRAMs' typical-only
views, so it is an estimate. The shift mode was not timed, and the stage has
no repair on routed parasitics. The DEF for sign-off and the GDS were not
written, and the stage is not part of ``ci-flow``.
