.. ============================================================================
.. run67_release_1_3.rst   Release 1.3: A0, B0 with spares and B1
.. ============================================================================

================================================
Run 67: Release 1.3 with B0's Spares and B1
================================================

1 Cause
=======

Release 1.3 adds 132 islands of spare cells to B0 (run 64) and B1, a
metal-only stepping of B0 with the store-full flag and the stepping code
(run 65), both signed off from the working tree in run 66. This run
signs off the three levels from one clean build, as a release.

Before the run, B1's own equivalence step was changed. In run 66 it went
from the patched RTL to B1's netlist in one job, guided by A0's synthesis
stages, and ended with no answer after 3,000 s. B1's netlist comes from
A0's synthesis, whose stages do not describe the patched RTL. The step
now proves the patched RTL equal to its own synthesis, with that
synthesis's stages, and then that synthesis equal to B1's netlist. On run
66's netlists the two jobs took 15 s and 7 s. The same job with the
patched synthesis's stages was still searching after 1,740 s and was
stopped. A failing case was added: the second job on a copy of B1's
netlist with one connected spare gate swapped for its twin of the same
pins (``spare_070_a21oi_2_0``, AND-OR for OR-AND), which must end with a
difference.

2 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
9c7f1d8, with an empty build folder, in a folder beside a copy of the
locked files, so that sign-off's lock check ran. It ran in one go at the
pinned thread counts and took 12,622 s. A first start from commit 836b340
was stopped after 28 minutes, during A0's flow, to take the new
equivalence step into the release.

The DEFs of the three levels equal, byte for byte, those of the working
copy: A0 that of release 1.2 (run 58, MD5 4f7e69a1), B0 that of run 64
(MD5 64d08da0) and B1 that of run 65 (MD5 15c04656). The steps are given
in the following copy of ``build/signoff/steps.txt``.

::

    signoff-a0             FAIL    1830 s
    scan-sim               pass       5 s
    scan-sim-fails         pass       9 s
    reset-sim              pass       3 s
    reset-sim-fails        pass       3 s
    gate-sim               pass       4 s
    gate-sim-fails         pass       3 s
    clock-checks           FAIL     253 s
    clock-checks-fails     pass     122 s
    utilization            FAIL      12 s
    utilization-fails      pass      12 s
    views                  pass      71 s
    views-check-fails      pass      44 s
    scrub-sim              pass    1661 s
    scrub-sim-fails        pass    1621 s
    mutant-proofs          FAIL     740 s
    mutant-miter           pass      83 s
    mutant-miter-fails     pass       8 s
    b0                     pass     460 s
    signoff-b0             FAIL    1650 s
    b0-hold-buffers        pass       4 s
    b0-hold-buffers-fails  pass       6 s
    b0-spares              pass       6 s
    b0-spares-fails        pass      14 s
    b0-macros              pass       3 s
    b0-macros-fails        pass       9 s
    b0-clock-checks        FAIL     253 s
    b0-clock-checks-fails  pass      50 s
    b0-scan-sim            pass       9 s
    b0-scan-sim-fails      pass      16 s
    b0-reset-sim           pass       6 s
    b0-reset-sim-fails     pass       6 s
    b0-gate-sim            pass       6 s
    b0-gate-sim-fails      pass       7 s
    views-b0               pass      80 s
    b1                     pass     426 s
    signoff-b1             FAIL    1842 s
    b1-scan-sim            pass       9 s
    b1-scan-sim-fails      pass      14 s
    b1-reset-sim           pass       5 s
    b1-reset-sim-fails     pass       7 s
    b1-gate-sim            pass       5 s
    b1-gate-sim-fails      pass       7 s
    b1-equivalence         pass      25 s
    b1-equivalence-fails   pass      44 s
    b1-faults              pass     335 s
    views-b1               pass      81 s

3 Results
=========

A0's sign-off ends SIGNOFF OPEN on two goals, with the lock check passed.

::

    SIGNOFF OPEN yurt_dls (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
    OPEN  goals        6 of 8 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]
            fail clock_power_mw: 30.942 (at most 28) [open: ...]

B0's and B1's sign-off runs end as follows.

::

    SIGNOFF OPEN yurt_dls_b0 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]
    SIGNOFF OPEN yurt_dls_b1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]

Run 66 counted 30 checks passed for B0, since its run without
``--record`` compared the figures with ``runs/signoff.csv``; with
``--record`` that check writes them and does not apply. B1's frozen check
against B0 found 0 changes in the base layers, the pins, their order, the
outline, the clock tree (the flag's flop listed under ``except``) and the
layers met4, via3, via4 and met5. Its equivalence check proved the 75
outputs, the 13,055 registers' next states and the 656 macro inputs equal
to the resynthesized patched RTL.

The main figures of the three levels are given in the following table,
with release 1.2's B0 (run 59) beside them. All are sign-off's but those
marked "own".

==================================  ==========  ==========  ==========  ==========
Figure                              A0          B0 1.2      B0          B1
==================================  ==========  ==========  ==========  ==========
Setup slack, both modes (ns)        +0.612      +0.630      +0.629      +0.629
Hold slack (ns)                     +0.076      +0.056      +0.056      +0.056
Hold uncertainty                    40 ps       60 ps       60 ps       60 ps
Data slew at ss (ns)                0.818       0.818       0.816       0.816
Clock latency at ss (ns)            2.950       2.949       2.952       2.953
Clock skew (ns)                     0.545       0.545       0.543       0.543
Clock-pin slew at tt (ps)           148.3       148.1       148.6       148.6
Port register skew (ns)             0.174       0.175       0.173       0.172
Power (mW)                          152.13      152.14      152.16      152.18
Clock power (mW)                    30.94       30.95       30.95       30.96
Static IR drop                      0.23%       0.23%       0.23%       0.23%
``clk_core`` skew at ss (own, ns)   0.572       0.573       0.570       not run
Balance buffers (own)               103         103         103         not run
Worst tree pin at ss (own, ns)      0.713       0.713       0.709       not run
Hold buffers (own)                              0.514%      0.506%      not run
Utilization (own)                   38.8%                   not run     not run
==================================  ==========  ==========  ==========  ==========

The own clock, hold-buffer and utilization checks are not run on B1,
whose cells, places and clock tree sign-off's frozen check found equal to
B0's but for the flag's clock pin. Utilization is measured on A0 alone.

B0's ECO against A0 added 123 cells in its repair round, resized 59 and
moved 4 of the 3,014 that 3% of A0's placed cells allows; after the spare
step the move count reads 2,142 cells added against the start, the 1,980
spares among them, with the same 59 resized and 4 moved. The spare
check found 132 complete islands, 1,980 spare cells with their ties at
1.97% of the 100,371 placed standard cells that are not fill, decap, tap,
diode or spare, and a worst reach of 149.8 um (13,031 registers, none
beyond 150 um). B1's ECO used 41 spares and the flag's flop in 9 islands,
with 14 of them as repeaters, routed 66 changed nets in full and 5
branches, and let 40 held nets go, as in run 65.

4 Own Checks
============

Four own checks failed, as listed in the pending list: the clock checks of
A0 and B0 (skew, balance buffers and the tree-slew aim), utilization
(38.8% against 55%) and the mutant proofs, whose ``flow_read`` proof
again ended with exit 2 after 717 s; its k-induction proof, which stands
in, passed. Every other own check passed, each with its failing case.

B1's new equivalence step passed in 25 s: both jobs ended with exit 0
(EQUIVALENT). Its failing case found the swapped spare gate: the second
job ended with exit 1 (NOT-EQUIVALENT). The ten deliberate bugs of the
B1 change each failed their run, and B1's views agree with each other, as
do A0's and B0's.
