.. ============================================================================
.. run46_designed_tree_signoff.rst   Whole sign-off of the designed tree, A0
.. ============================================================================

=====================================================
Run 46: Whole Sign-off of the Designed Tree (A0)
=====================================================

1 Cause
=======

Tree 3 of run 45 was kept, balanced by the flow's own extraction with the
kit's rules at the slow corner, streamed and signed off whole, to measure
the tree against the goals of the clock latency, the clock power and the
power in the sign-off configuration, and against the own clock checks.

2 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran in the working copy at commit
846c90e with its layout and sign-off files unchanged. Its A0 part gave
SIGNOFF FAIL with 29 checks passed. The goals failed on three figures:

::

    FAIL  goals
            fail clock_power_mw: 38.864 (at most 28)
            fail power_mw: 248.13 (at most 240.84)
            fail die_area_um2: 6.235e+06 (at most 5.3e+06)

The die area stood in the pending list. The rows for the clock power and
the power were added after this run, so its verdict was FAIL and not OPEN.
The run stopped before the B0 part, when the machine was shut down.

3 Result
========

The figures of the run are given in the following table, against run 42
(release 1.0, the tree builder's tree from the port).

=================================  ===============  ===============
Figure                             Run 42           Run 46
=================================  ===============  ===============
``clock_latency_ns`` (ss)          4.917            2.896
clk_core mean arrival, tt          (not recorded)   1.597
clk_core mean arrival, ff          1.820            1.060
``clock_skew_ns``                  0.216            0.459
``clock_slew_ps`` (tt)             142.8            120.7
Setup slack, both modes            +0.605 ns        +1.021 ns
Hold slack, both modes             +0.076 ns        +0.077 ns
``clock_power_mw``                 32.98            38.86
``power_mw``                       240.84           248.13
Static IR drop                     0.30%            0.306%
Cell area                          942,758 um2      975,172 um2
Planted faults caught              18 of 18         18 of 18
Mutants killed                     26 of 30         26 of 30
=================================  ===============  ===============

The slow SPEF of the flow's last balance round was equal to sign-off's ss
SPEF after the four header lines.

The own clock check (``make clock-checks``) read sign-off's SPEF. Its
figures are given in the following table, for clk_core in the func mode.

==============  ==========  ==========  ==========  ==========  ================
Corner          Mean (ns)   Earliest    Latest      Skew        Worst tree pin
==============  ==========  ==========  ==========  ==========  ================
ss_100C_1v60    3.041       2.830       3.311       0.481       0.687 ns
tt_025C_1v80    1.677       1.561       1.837       0.276       0.430 ns
ff_n40C_1v95    1.113       1.045       1.221       0.175       0.313 ns
==============  ==========  ==========  ==========  ==========  ================

The worst tree pin at ss was the input of a band tap (``clock_tap_5/A``);
no tree pin was over the 0.75 ns limit. The check failed on the skew of
0.481 ns against 0.25 ns, on the 0.50 ns slew aim and on the 61 balance
buffers against 50. The failing case of the clock check failed in this run
because its late-sink fault looked for a leaf net of the old name; the case
was corrected afterwards and runs again in the next whole run.

Sign-off's instance power splits the clock network as given in the
following table.

=============================  =======  ===========
Part                           Cells    Power (mW)
=============================  =======  ===========
Tree builder below the taps    896      28.3
Taps                           86       5.7
Hub drivers                    19       2.15
Balance buffers                61       1.94
Roots                          4        0.49
=============================  =======  ===========

4 Not Checked
=============

B0 was not made on this A0 and the views were not written from it.
