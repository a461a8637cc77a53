.. ============================================================================
.. run33_signoff.rst   Whole sign-off run of the rebuilt layout
.. ============================================================================

=======================================
Run 33: Whole Sign-off of the Layout
=======================================

1 Result
========

The layout of run 32, with the clock tree's leaves aimed at 0.20 ns of slew
at the slow corner, was routed (setup +0.771 ns and hold +0.082 ns on the
flow's extraction, no router or antenna violation), written by
``make final`` and signed off whole in both modes by
``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=12`` at commit
41024ea, in 1,956 s. Every check but the mutants passed, and the figures
were written to ``runs/signoff.csv``.

::

    SIGNOFF OPEN yurt_dls (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The main figures of the run are given in the following table.

================================  ==============  ================================
Figure                            Value           Limit
================================  ==============  ================================
Setup slack, worst corner         +0.665 ns       0 ns or more
Hold slack, worst corner          +0.077 ns       0 ns or more
Clock-pin slew at tt              142.8 ps        150 ps
Port register skew                0.199 ns        0.5 ns
Data slew, worst (ss)             0.945 ns        1.5 ns
Clock latency, clk_core           4.82 ns
Clock skew (sign-off figure)      0.541 ns        0.25 ns (plan target)
DRC markers                       0               0
LVS                               pass            pass
Static IR drop                    0.30%           3%
Power, workload                   239.7 mW
Synthesized cells                 93,724
Cell area (sign-off figure)       940,546 um2
Die aspect ratio                  1.4005          1.39 to 1.41
``utilisation_pct``               67.6%           (counts the macros)
================================  ==============  ================================

2 Violations by Class
=====================

No check of sign-off failed on the layout. Setup, hold, slew, capacitance,
fanout, port buffers, clock-pin slew, port register skew, antennas, DRC,
LVS, IR drop, crossings and equivalence all passed. The mutant check stays
open at 24 of 30 mutants caught over all modules, one of them proved
equivalent, against 85%.

The project's own checks ran on the same layout with the results below.
``clock-checks`` and ``utilization`` ran before the sign-off command, and
the netlist runs ran after it within ``make signoff``.

==================  ======  ===============================================================
Check               Result  Figure
==================  ======  ===============================================================
scan-sim            pass    eight chains of 1,617 to 1,618 flops and one of 88
reset-sim           pass    no control output unknown after both resets
clock-checks        fail    slew 0.479 ns at most (ss); clk_core skew 0.537 ns over 12,967
                            sinks with the 24 SRAM clock pins, earliest 4.104 ns at the
                            ``u_flow`` capture registers, latest 4.641 ns
utilization         fail    37.9% of the standard-cell region (984,699 of 2,595,040 um2)
==================  ======  ===============================================================

The global route of the placed design ends with 17,928 tracks of overflow
against the adjusted capacity, 1 of them in the channels and the rest in the
logic band, and the detailed router still finishes with no violation.

3 What Followed
===============

The skew was read per clock leaf. The capture registers of the SRAMs in the
channels and the leaves nearest the clock port come up to 0.5 ns before the
wheel's registers. A scripted ECO on the routed database
(``flow/clock_balance.tcl``) puts a clock buffer ahead of each leaf whose
sinks come early and routes the change, in rounds. On this layout two
rounds with 256 buffers took the skew from 0.535 to 0.220 ns by the flow's
extraction, with setup +0.847 ns and hold +0.082 ns. That layout is run 34.

4 Not Checked
=============

The SRAMs are black boxes in DRC and LVS, and their timing and power rest on
typical-only views, so those figures are estimates. The own clock checks
read one RC corner of the platform's extraction rules at every corner.
