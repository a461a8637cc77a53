.. ============================================================================
.. run34_balanced_signoff.rst   Sign-off of the layout with the balanced tree
.. ============================================================================

===================================================
Run 34: Whole Sign-off With the Balanced Clock Tree
===================================================

1 Cause and Fix
===============

Run 33 met every sign-off check but the mutants, and missed the plan's
0.25 ns clock skew with 0.537 ns over the 12,967 ``clk_core`` sinks, the 24
SRAM clock pins included. Read by leaf, the skew came from a tail of early
sinks: the capture registers in the channels beside ``u_flow`` and the
leaves nearest the clock port reached 4.10 to 4.22 ns, while the wheel's
registers reached 4.64 ns.

::

    FAIL  clk_core skew ss_100C_1v60 func: 0.537 ns over 12967 sinks (24 SRAM
          clock pins), earliest 4.104 ns at u_flow.port1_rdata[28]$_DFFE_PP_/CLK,
          latest 4.641 ns at u_wheel.g_link[32].u_scan.occupancy[24]$_DFF_PP0_/CLK

The tree builder's own options did not close it. Spending no skew on
purpose and sharper leaves gave 0.36 to 0.45 ns at placement, a tree built
without timing gave 0.56 ns, and its tree repair left 0.36 ns unchanged
(experiments on run 28's placement). A scripted ECO on the routed database,
``make balance`` (``flow/clock_balance.tcl``), now reads the extracted
arrivals, puts a ``clkbuf_2`` (``clkbuf_1`` where more than 0.3 ns is
needed) ahead of every leaf whose sinks come more than 0.22 ns before the
latest sink, and routes the change. Two rounds added 256 buffers.

================  ===========  ===========  ==========
Round             Earliest     Latest       Skew
================  ===========  ===========  ==========
routed (run 33)   4.105 ns     4.640 ns     0.535 ns
round 1           4.246 ns     4.640 ns     0.395 ns
round 2           4.421 ns     4.640 ns     0.220 ns
================  ===========  ===========  ==========

2 Result
========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=12`` ran at commit
806bfd7 in 1,926 s and gave the same verdict as run 33, with every check
but the mutants passed. The figures in ``runs/signoff.csv`` are this run's.

::

    SIGNOFF OPEN yurt_dls (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The figures of both runs are given in the following table.

================================  ==============  ==============  ================
Figure                            Run 33          Run 34          Limit
================================  ==============  ==============  ================
Setup slack, worst corner         +0.665 ns       +0.754 ns       0 ns or more
Hold slack, worst corner          +0.077 ns       +0.077 ns       0 ns or more
Clock-pin slew at tt              142.8 ps        142.8 ps        150 ps
Port register skew                0.199 ns        0.205 ns        0.5 ns
Clock latency, clk_core           4.82 ns         4.88 ns
Sign-off ``clock_skew_ns``        0.541 ns        0.515 ns
clk_core skew, own check          0.537 ns        0.221 ns        0.25 ns
Mutants, all modules              24 of 30        25 of 30        85%
DRC markers, LVS                  0, pass         0, pass         0, pass
Static IR drop                    0.30%           0.30%           3%
Power, workload                   239.7 mW        240.6 mW
Standard-cell utilization         37.9%           38.0%           55%
================================  ==============  ==============  ================

Sign-off's ``clock_skew_ns`` takes the early arrival with the 5% early
derate against the late one with the 5% late derate, which adds about
0.45 ns at 4.8 ns of insertion, so it is not the plan's figure. The own check
reads every sink's late arrival at the slow corner.

The mutant check now catches the bypass of the ``clk_cfg`` reset
synchronizer, through the first-acknowledge bound added to the testbench,
and stays open at 25 of 30.

3 Own Checks
============

``make signoff`` ran the project's own checks after the command, with the
results below; each failing case passed, that is, each check failed on its
bad input.

==================  ======  ===============================================================
Check               Result  Figure
==================  ======  ===============================================================
scan-sim            pass    eight chains of 1,617 to 1,618 flops and one of 88
reset-sim           pass    no control output unknown after both resets
clock-checks        pass    slew 0.479 ns at most (ss), 0.340 ns (tt); clk_core skew
                            0.221 ns, mean insertion 4.519 ns, latest 4.641 ns
utilization         fail    38.0% of the standard-cell region (985,977 of 2,595,040 um2)
==================  ======  ===============================================================

4 Repeat From a Clean Clone
===========================

A clean clone at commit 641ca33 ran ``.ci/run`` with an empty ``HOME``
(passed in 11 minutes) and then ``make signoff SIGNOFF_THREADS=12``. The
DEF built there equals run 34's byte for byte. The command gave the same
verdict with 29 checks passed, ``record`` among them (18 of 18 figures
within 2% of ``runs/signoff.csv``), and the own checks gave the same results,
so the target ended with a failure on the mutants and on utilization.

::

    SIGNOFF OPEN yurt_dls (not signed off): 29 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults

5 Not Checked
=============

The SRAMs are black boxes in DRC and LVS, and their timing and power rest on
typical-only views, so those figures are estimates. The own clock checks
read one RC corner of the platform's extraction rules at every corner.
