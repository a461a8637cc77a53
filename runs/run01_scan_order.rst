.. ============================================================================
.. run01_scan_order.rst   First full-size run: scan order and congestion
.. ============================================================================

==========================================
Run 01: Scan Chains Ordered Across the Die
==========================================

1 Result
========

The first run of the flow at full size took the RTL through synthesis,
floorplan, scan swap, placement, stitch and global route in 3 minutes 51
seconds on six threads. Placement met timing after repair (WNS 0 ns at the
slow corner with ideal clocks), but the global route asked for 188% of the
block's routing resources.

The global router's summary read as follows.

::

    met1   433908   441780   101.81%
    met2   459643  1783797   388.08%
    met3   484007   427835    88.39%
    met4   458275   789448   172.27%
    Total 1835833  3442860   187.54%
    89% of the die asks for more than detailed routing can fill

2 Cause
=======

The half-perimeter wire length grew from 7.7 m after global placement to
21.9 m after the stitch. Of 163,732 nets, 14,807 were longer than 500 um and
held 13.2 m between them, and nearly all were two-pin nets from a flop's
output to the next flop's scan input, 2.2 to 2.8 mm long. The stitch sorted
the flops by their position along each band last, instead of by band, so
every chain ran up and down the whole die. Repair then added 15,305 buffers
for slew and 19,155 for timing on those nets.

3 Fix
=====

The chain order now sorts by band first and by position along the band
second. The floorplan check gained a target on the mean distance from flop
to flop in each chain (at most 40 um), which this run's DEF fails with
805 to 995 um on every clk_core chain.

The figures before and after the fix (run 02) are given in the following
table.

==========================  ===========  ===========
Figure                      Run 01       Run 02
==========================  ===========  ===========
Cells after synthesis       134,253      118,271
Repair buffers              34,460       2,168
Utilization (section 7.3)   57.4%        47.7%
Mean scan link              805-995 um   17-24 um
Global route usage          187.5%       60.5%
==========================  ===========  ===========

The cell counts differ because the RTL changed between the two runs.
