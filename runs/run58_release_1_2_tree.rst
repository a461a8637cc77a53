.. ============================================================================
.. run58_release_1_2_tree.rst   Release 1.2 with the inverter tree
.. ============================================================================

=====================================================
Runs 58 and 59: Release 1.2 with the Inverter Tree
=====================================================

1 Cause
=======

The first two release runs of 1.2 (runs 53 to 56) missed the 3.0 ns clock
latency goal at 3.340 ns, which release 1.1 had met, so A0 stood open on
three goals. Run 57 rebuilt the ``clk_core`` tree above the taps with
inverter stages, took the tree builder's root buffer out behind each tap,
aimed the leaves at 0.22 ns from the 150 ps limit on clock pins at tt,
balanced to the 95th percentile of the sinks, and added a hold stage after
the balance (specification, section 8.1).

2 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
9a8b430, with an empty build folder, in a folder beside a copy of the
locked files, in one go (10,276 s). The A0 DEF equals, byte for byte,
that of run 57's last routed layout in the working copy and that of the CI
run on a clean clone of b3f67f8. The steps are given in the following
excerpt of ``build/signoff/steps.txt``.

::

    signoff-a0             FAIL   1856 s
    scan-sim               pass      4 s
    scan-sim-fails         pass      9 s
    reset-sim              pass      2 s
    reset-sim-fails        pass      3 s
    gate-sim               pass      3 s
    gate-sim-fails         pass      3 s
    clock-checks           FAIL    220 s
    clock-checks-fails     pass    120 s
    utilization            FAIL     10 s
    utilization-fails      pass     13 s
    views                  pass     68 s
    views-check-fails      pass     45 s
    scrub-sim              pass   1805 s
    scrub-sim-fails        pass   1825 s
    mutant-proofs          FAIL    826 s
    mutant-miter           pass     78 s
    mutant-miter-fails     pass      9 s
    b0                     pass    310 s
    signoff-b0             FAIL   1768 s
    b0-hold-buffers        pass      3 s
    b0-hold-buffers-fails  pass      6 s
    b0-macros              pass      4 s
    b0-macros-fails        pass      9 s
    b0-clock-checks        FAIL    254 s
    b0-clock-checks-fails  pass     46 s
    b0-scan-sim            pass      6 s
    b0-scan-sim-fails      pass     14 s
    b0-reset-sim           pass      5 s
    b0-reset-sim-fails     pass      6 s
    b0-gate-sim            pass      7 s
    b0-gate-sim-fails      pass      7 s
    views-b0               pass     86 s

3 Results
=========

A0's sign-off (run 58) ends SIGNOFF OPEN on two goals, with the lock check
passed.

::

    SIGNOFF OPEN yurt_dls (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
    OPEN  goals        6 of 8 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]
            fail clock_power_mw: 30.942 (at most 28) [open: ...]

B0's sign-off (run 59) ends as follows.

::

    SIGNOFF OPEN yurt_dls_b0 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]

The ECO added 130 cells, resized 59 and moved 4 of the 3,014 that 3% of
A0's 100,485 placed cells allows, in one round, against 254, 36 and 1 in
run 56: the hold stage of A0 left hold at +0.055 ns with the 60 ps
uncertainty at the ECO's start, so the round mended data slew above all.
Sign-off reads setup +0.630 ns, hold +0.056 ns at 60 ps, data slew
0.818 ns against 1.0 ns, clock latency 2.949 ns and clock-pin slew 148.1 ps
at tt. The hold buffers of the flow (1,090, the hold stage's 210 among
them) and of the ECO (75) take 0.514% of the standard-cell area, against
0.321% in run 56 and the 2% limit. B0's own clock check reads 0.573 ns of
skew and the same tree as A0.

The figures of A0 against the first tree of 1.2 (run 55) are given in the
following table.

================================  ===========  ===========
Figure                            Run 55       Run 58
================================  ===========  ===========
Clock latency, ss (goal 3.0 ns)   3.340 ns     2.950 ns
Clock power (goal 28.0 mW)        32.43 mW     30.94 mW
Power (goal 223.0 mW)             153.78 mW    152.13 mW
Setup slack                       +0.703 ns    +0.612 ns
Hold slack                        +0.076 ns    +0.076 ns
Clock-pin slew at tt (150 ps)     119.6 ps     148.3 ps
Clock skew (sign-off)             0.582 ns     0.545 ns
``clk_core`` skew at ss (own)     0.612 ns     0.572 ns
Balance buffers (own)             124          103
Worst tree pin at ss (own)        0.693 ns     0.713 ns
Data slew at ss                   0.890 ns     0.818 ns
Static IR drop                    0.23%        0.23%
Utilization (own)                 38.8%        38.8%
================================  ===========  ===========

The power of A0 by unit and part, against run 55, is given in the
following tables (``scripts/power_units.py`` on the two runs' instance
tables; ``make power-units`` gives one column). The flat netlist keeps a
unit's name on its registers and macros only, so the logic that synthesis
named stands in a row of its own; the clock cells include the 212 gates,
and the SRAM instances exclude the 5 mW a macro that the sign-off
configuration adds. Release 1.1's instance table (run 48) is not kept on
this machine.

========================  ==========  ==========
Unit                          run 55      run 58
========================  ==========  ==========
clock cells and gates          33.77       32.40
logic named by synthesis       18.99       18.76
u_wheel                        14.50       14.47
u_flow                          3.23        3.23
u_sampler                       2.99        2.99
u_order                         2.71        2.71
u_enqueue                       2.61        2.60
u_regs                          2.38        2.38
u_delay                         2.09        2.09
u_link                          1.80        1.80
u_next                          1.67        1.67
u_release                       1.58        1.59
g_bucket                        1.54        1.54
u_profile                       0.99        0.99
u_desc                          0.99        0.99
u_ingress                       0.96        0.96
u_pick                          0.94        0.94
u_core_reset                    0.01        0.01
u_cfg_reset                     0.00        0.00
total                          93.78       92.13
========================  ==========  ==========

========================  ==========  ==========
Part                          run 55      run 58
========================  ==========  ==========
clock                          33.77       32.40
sequential                     31.33       31.30
other                          18.99       18.76
macro                           9.68        9.68
========================  ==========  ==========

The mean ``clk_core`` arrival without derate is 2.950 ns at ss, 1.666 ns
at tt and 1.133 ns at ff. The hold stage found the balanced layout 16 ps
short of hold at ff on its own view, added 210 hold cells and routed 336
nets again (identical in run 57's working copy).

4 Misses
========

The run ended with these steps failed: both sign-off runs (OPEN, on their
pending goals), the clock checks and utilization of A0, the clock checks
of B0, and ``mutant-proofs`` on the checker's ``flow_read`` job (INCONCLUSIVE
after 800 s), for which ``mutant-miter`` stands in and passed (the
``flow_read`` mutant equivalent by k-induction, ``flow_read_early``
different at ``order_time`` at step 17, the failing case not proved).
Every other step passed, each failing case among them. Each miss stands
in ``signoff/pending`` with its figure and cause. ``signoff run --release``
was not run; the die area and clock power goals would fail it.
