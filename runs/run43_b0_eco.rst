.. ============================================================================
.. run43_b0_eco.rst   B0 by ECO on the A0 database of run 42
.. ============================================================================

=========================================
Run 43: B0 by ECO on the A0 Layout
=========================================

1 Cause
=======

B0 is timed with 60 ps of hold uncertainty in place of 40 ps and a data
slew limit of 1.0 ns in place of 1.5 ns (specification, section 9). Read
with the B0 constraints and the kit's extraction, which equals sign-off's,
the A0 database of run 42 held 146 pins over a limit and a worst data slew
of 1.384 ns, all of them data pins; hold at ff was already met at 60 ps.

::

    start kit  setup 0.607 ns, hold 0.057 ns at 60 ps and 0.077 ns at 40 ps,
               data slew 1.384 ns at antbuf28120/A, 146 limit violations

2 Fix
=====

``make b0`` held the 1,273 clock-tree cells and 1,275 clock nets, repaired
slew to 0.9 ns at ss and hold at ff, locked every kept cell while the added
and resized cells were legalized, and routed only the touched nets. Two
rounds ran; the second mended the setup that the first had spent.

::

    round 1    setup 0.467 ns, hold 0.057 ns at 60 ps and 0.077 ns at 40 ps,
               data slew 0.963 ns at rebuffer4441/A, 0 limit violations
    round 2    setup 0.614 ns, hold 0.057 ns at 60 ps and 0.077 ns at 40 ps,
               data slew 0.898 ns at rebuffer4940/A, 0 limit violations

3 Result
========

``signoff run signoff/yurt_dls_b0.toml -j 12 --record`` ran at commit
014eed3 in 1,910 s. Every check passed but the die-area goal, which B0
takes from A0's frozen outline; that row was then added to the pending
list for B0 as well.

::

    fail die_area_um2: 6.235e+06 (at most 5.3e+06)
    SIGNOFF FAIL yurt_dls_b0 (not signed off): 29 passed; failed: goals;
    not applicable: rebuilt, levels, faults, record

The figures of A0 and B0 are given in the following table; the hold slack
of each is against its own uncertainty.

================================  ==============  ==============  ================
Figure                            A0 (run 42)     B0 (run 43)     B0 limit
================================  ==============  ==============  ================
Setup slack, worst corner         +0.605 ns       +0.614 ns       0 ns or more
Hold slack, worst corner          +0.076 ns       +0.057 ns       0 ns or more
Worst data slew, ss               0.945 ns        0.852 ns        1.0 ns
Clock skew (sign-off)             0.216 ns        0.220 ns        none
Port register skew                0.091 ns        0.099 ns        0.5 ns
Clock-pin slew at tt              142.8 ps        142.9 ps        150 ps
IR drop                           0.30%           0.30%           3%
DRC and LVS                       clean           clean           clean
Cells added                                       335             none
Cells resized                                     183             none
Cells moved                                       8               3,076
Nets routed again                                 2,646           none
================================  ==============  ==============  ================

The ECO's own count finds 343 added cells against sign-off's 335; the
difference was not traced in this run. The hold buffers of A0's flow (231 cells,
1,077 um2) and of the ECO (120 cells, 468 um2) come to 0.156% of the cell
area (``make b0-hold-buffers``). The frozen check passed on the clock tree,
pins, pin order, outline and logic.
