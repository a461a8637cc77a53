.. ============================================================================
.. run55_release_1_2_rerun.rst   Release 1.2 run again with the mutant proofs
.. ============================================================================

=====================================================
Runs 55 and 56: Release 1.2 Run Again
=====================================================

1 Cause
=======

The first release run of 1.2 (runs 53 and 54) failed the mutant proofs in
13 s, because the proofs' copies of the design lacked the clock gate
module. With the module in place, the ``flow_read`` proof stayed
undecided: the equivalence checker found no relation between the
registers of the changed netlist and the unchanged RTL within its budget.

2 Fix
=====

Each mutant's netlist is now proved against its own RTL as the flow's
proof is (each power-up of the netlist acts as one of the RTL, guided by
the stages of its synthesis), which passes in seconds. The comparison with
the unchanged RTL from one reset cycle was tried with the synthesis stages
as hints, with clock gates read as enables, and with unreset registers
chosen after the reset or coupled. Every try ended inconclusive after 790
to 810 s of search.

The mutant's capture register takes other data only in cycles in which
nothing reads it. Proving that needs invariants that are conditional on
the read pipeline, so ``make mutant-miter`` proves the mutant on a miter
of the two RTL copies by k-induction (depth 12 at two steps a clock), with
the cell models in ``tests/cases/proof_cell_models.sv``. The SRAM's
outputs are shared inputs and its pins are compared. Both copies power up
alike but for the capture register, its load enable and the stage's entry
time, and every output and SRAM pin must agree after one reset cycle. The
other registers are asserted equal, the capture data equal in a scrub
check or the read slot of an ordered descriptor, and the entry time equal
while an ordered descriptor is staged. These invariants are proved, not
assumed.

The same miter shows the ``flow_read_early`` mutant different at
``order_time`` 17 steps after power-up (a bounded search on the outputs
and pins alone), and the induction proof does not pass on a capture enable
that skips odd entries (``tests/cases/mutant_flow_read_even.patch``, a
helper invariant fails at step 7). The checker's ``flow_read`` job stays
in ``make mutant-proofs`` as a listed miss.

3 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
09ce1ee, with an empty build folder, in a folder beside a copy of the
locked files, in one go. The A0 DEF and the B0 DEF equal, byte for byte,
those of runs 53 and 54, so every layout figure of those runs stands. The
steps are given in the following excerpt of ``build/signoff/steps.txt``.

::

    signoff-a0             FAIL   1728 s
    scan-sim               pass      6 s
    scan-sim-fails         pass     12 s
    reset-sim              pass      3 s
    reset-sim-fails        pass      5 s
    gate-sim               pass      4 s
    gate-sim-fails         pass      5 s
    clock-checks           FAIL    272 s
    clock-checks-fails     pass    138 s
    utilization            FAIL     12 s
    utilization-fails      pass     12 s
    views                  pass     83 s
    views-check-fails      pass     43 s
    scrub-sim              pass   2020 s
    scrub-sim-fails        pass   2085 s
    mutant-proofs          FAIL    836 s
    mutant-miter           pass    101 s
    mutant-miter-fails     pass     12 s
    b0                     pass    592 s
    signoff-b0             FAIL   2268 s
    b0-hold-buffers        pass      4 s
    b0-hold-buffers-fails  pass      8 s
    b0-macros              pass      5 s
    b0-macros-fails        pass     10 s
    b0-clock-checks        FAIL    322 s
    b0-clock-checks-fails  pass     52 s
    b0-scan-sim            pass      8 s
    b0-scan-sim-fails      pass     14 s
    b0-reset-sim           pass      6 s
    b0-reset-sim-fails     pass      8 s
    b0-gate-sim            pass      6 s
    b0-gate-sim-fails      pass      8 s
    views-b0               pass     90 s

4 Results
=========

A0's sign-off (run 55) ends as run 53 did, with the lock check passed.

::

    SIGNOFF OPEN yurt_dls (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
    OPEN  goals        5 of 8 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]
            fail clock_latency_ns: 3.3396 (at most 3) [open: ...]
            fail clock_power_mw: 32.426 (at most 28) [open: ...]

B0's sign-off (run 56) ends as follows.

::

    SIGNOFF OPEN yurt_dls_b0 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]

The ECO counts 254 cells added, 36 resized and 1 moved, sign-off reads
setup +0.611 ns and hold +0.056 ns at 60 ps, and the hold buffers take
0.321% of the standard-cell area, as in run 54. A0 reads setup +0.703 ns,
hold +0.076 ns and power 153.78 mW. Both lock checks passed.

The mutant steps read as follows.

::

    now_bit          PASS     2 s  equivalent from a reset
    flow_read        FAIL   805 s  (exit 2, expected equivalent, ...)
    lag_positive     PASS     1 s  different, as expected
    flow_read_early  PASS    15 s  different, as expected
    flow_read        PASS  equivalent
    flow_read_early  PASS  different, as expected
    flow_read_even   PASS  not proved, as expected (exit 2)

5 Misses
========

The run took 11,232 s and ended with these steps failed: both sign-off
runs (OPEN, on their pending goals), the clock checks and utilization of
both revisions, and ``mutant-proofs`` on the checker's ``flow_read`` job.
Every other step passed, each failing case among them.

Each stands in ``signoff/pending`` with its figure and cause. ``signoff
run --release`` was not run.
