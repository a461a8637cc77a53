.. ============================================================================
.. run02_channel_fill.rst   Logic placed in the macro channels
.. ============================================================================

========================================
Run 02: Logic Placed in the Channels
========================================

1 Result
========

With the scan order mended, placement met timing (WNS 0 ns, TNS 0 ns at the
slow corner with ideal clocks, 5% derates and 0.30 ns uncertainty) at a
utilization of 47.7% of the standard-cell region. The global route used 60.5%
of the resources but left 36,404 tracks of overflow, mostly horizontal, in
every channel between macro rows and in the 20 um gaps between the columns
(finding R9 asks for none in the channels).

::

    met1   432369   260356   60.22%   12 / 0 / 23915
    met2   459643   325636   70.85%    0 / 7 /  7207
    met3   484007   293508   60.64%    2 / 0 /  4530
    met4   458275   230599   50.32%    0 / 2 /   752

2 Cause
=======

The nets named in the overflowing gcells of the channels led to logic that the
placer had put there, far from the macro pins: flops of
``u_wheel.g_link[46]`` at x = 1463 um, and gates and repair inverters at
x = 1290 to 1810 um. The channels are sized for the macros' own nets (finding
R9), so every other cell in them takes tracks that those nets need.

3 Fix
=====

Global placement now runs with partial blockages of 20% density over every
channel and over the strips above row 1 and below row 6, from the west edge
of the macro columns to the core's east edge. They leave room for the capture
registers and buffers beside the pins, and keep the rest of the logic in the
band. The blockages are removed after global placement, because the taps in
the channels are fixed under them and fail the legality check otherwise
(run 03 first stopped there, in the legality check).

The figures before and after the fix (run 03) are given in the following
table.

================================  ===========  ===========
Figure                            Run 02       Run 03
================================  ===========  ===========
Global route usage                60.5%        62.1%
Overflow (tracks)                 36,404       18,106
Overflowing gcell edges           11,578       6,765
Placed WNS (ns)                   0.000        0.000
WNS after global route (ns)       -2.197       -2.421
================================  ===========  ===========

Run 03 still overflowed in the 20 um gaps between the macro columns, beside
the east edge, in the strip above row 1 and in the channel between rows 4 and
5. The bucket and next macros share their read address nets, which run north
and south in those gaps; that led to run 04.
