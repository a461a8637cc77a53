.. ============================================================================
.. run53_release_1_2.rst   Release 1.2 from a clean checkout, A0 and B0
.. ============================================================================

=====================================================
Runs 53 and 54: Release 1.2 from a Clean Checkout
=====================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
31a605a, with an empty build folder, in one go: the flow from synthesis to
A0's GDS at 8 threads, A0's whole sign-off at 14 (run 53) and its own
checks, the B0 ECO, B0's whole sign-off (run 54) and its own checks and
views. The clone stood in a folder beside a copy of the locked files, so
sign-off's lock check compared them and passed in both runs. It took
10,164 s. The flow's A0 DEF equals, byte for byte, the DEF of the
working copy's run 52 (tree e24).

The steps are given in the following excerpt of ``build/signoff/steps.txt``.

::

    signoff-a0             FAIL   2045 s
    scan-sim               pass      4 s
    scan-sim-fails         pass     11 s
    reset-sim              pass      3 s
    reset-sim-fails        pass      4 s
    gate-sim               pass      3 s
    gate-sim-fails         pass      4 s
    clock-checks           FAIL    294 s
    clock-checks-fails     pass    147 s
    utilization            FAIL     11 s
    utilization-fails      pass     14 s
    views                  pass     79 s
    views-check-fails      pass     48 s
    scrub-sim              pass   2010 s
    scrub-sim-fails        pass   1891 s
    mutant-proofs          FAIL     13 s
    b0                     pass    512 s
    signoff-b0             FAIL   2016 s
    b0-hold-buffers        pass      4 s
    b0-hold-buffers-fails  pass      6 s
    b0-macros              pass      4 s
    b0-macros-fails        pass      9 s
    b0-clock-checks        FAIL    241 s
    b0-clock-checks-fails  pass     47 s
    b0-scan-sim            pass      6 s
    b0-scan-sim-fails      pass     12 s
    b0-reset-sim           pass      5 s
    b0-reset-sim-fails     pass      6 s
    b0-gate-sim            pass      6 s
    b0-gate-sim-fails      pass      7 s
    views-b0               pass     74 s

2 A0
====

Sign-off's verdict and goals read as follows.

::

    SIGNOFF OPEN yurt_dls (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
    OPEN  goals        5 of 8 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]
            fail clock_latency_ns: 3.3396 (at most 3) [open: ...]
            fail clock_power_mw: 32.426 (at most 28) [open: ...]

The power goal of 223.0 mW passes at 153.78 mW, and every other check of
sign-off passes, the lock, slack in both modes at every corner with the
clock-gating checks, electrical and clocks among them. The own clock check
reads as follows.

::

    ok    clock slew ss_100C_1v60 func: worst 0.693 ns at clock_hub_east_0/A (net clknet_hub_east_0_feed), 0 of 17188 pins over 0.75 ns
    FAIL  clock slew aim ss_100C_1v60 func: worst 0.693 ns at clock_hub_east_0/A (aim 0.5 ns)
    FAIL  clock balance ss_100C_1v60 func: 124 buffers (at most 50)
    FAIL  clk_core skew ss_100C_1v60 func: 0.612 ns over 12967 sinks (24 SRAM clock pins), earliest 3.333 ns at u_wheel.g_link[7].u_scan.width_seen[4]$_DFF_PP0_/CLK, latest 3.944 ns at g_bucket_4.u_bucket_4.port1_rdata[7]$_DFF_P_/CLK (limit 0.25 ns)

The scan shift through the nine chains, both reset runs and the new
clock-gate enable run pass on A0's netlist, each with its failing case.
The scrub run past 2^31 ns passed in 2,010 s, against about 540 s in
release 1.1: the simulator spends the difference in the 212 gate models.

3 B0
====

``make b0`` made B0 from run 53's database in two rounds: sign-off counts
252 cells added (the ECO's own count is 254), 36 resized and 1 moved,
against 75, 44 and 2 in release 1.1 (run 49). The ECO's hold buffers take
0.321% of the standard-cell area (0.175% in run 49), because the gated
tree's later capture clocks give more hold paths to mend at 60 ps.
B0's sign-off run ends as follows.

::

    SIGNOFF OPEN yurt_dls_b0 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]

Setup is +0.611 ns and hold +0.056 ns at 60 ps, and the data slew 0.890 ns
against 1.0 ns. The scan, reset and gate runs on B0's netlist pass with
their failing cases, as steps of ``make signoff`` now. B0's own clock check
misses as A0's does (0.609 ns of skew, 124 balance buffers).

4 Misses
========

``make signoff`` ended with these steps failed: both sign-off runs (OPEN,
on their pending goals), the clock checks and utilization of both
revisions (pending), and ``mutant-proofs``. The proofs stopped in 13 s,
because their copies of the design lacked the clock gate module; that was
fixed after the release commit (541a28b), and the fix was not run through
a whole release run. With it the ``now_bit`` and ``lag_positive`` proofs
pass, and the ``flow_read`` proof's check of its own netlist ends
inconclusive after 818 s.

5 Against Release 1.1
=====================

==============================  ===========  ===========  ===========  ===========
Figure                          A0 1.1 (48)  A0 1.2 (53)  B0 1.1 (49)  B0 1.2 (54)
==============================  ===========  ===========  ===========  ===========
Sign-off verdict                OPEN (3)     OPEN (3)     OPEN (1)     OPEN (1)
Lock check                      N/A          pass         N/A          pass
Power                           248.13 mW    153.78 mW    248.15 mW    153.80 mW
Clock network                   38.86 mW     32.43 mW     38.87 mW     32.43 mW
Clock latency                   2.896 ns     3.340 ns     2.897 ns     3.341 ns
Setup slack                     +1.021 ns    +0.703 ns    +0.723 ns    +0.611 ns
Hold slack                      +0.077 ns    +0.076 ns    +0.057 ns    +0.056 ns
Own clk_core skew               0.481 ns     0.612 ns     0.489 ns     0.609 ns
Balance buffers                 61           124          61           124
==============================  ===========  ===========  ===========  ===========

A0's open goals changed from die area, clock power and power to die area,
clock power and clock latency.
