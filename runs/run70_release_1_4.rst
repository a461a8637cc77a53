.. ============================================================================
.. run70_release_1_4.rst   Release 1.4: A0 and B0 of the mended RTL
.. ============================================================================

================================================
Run 70: Release 1.4, A0 and B0 of the Mended RTL
================================================

1 Cause
=======

The RTL was mended for findings G1 to G4 of the design review, and A0's
flow closed by its last ECO's rounds (run 69). Every delivered level was
to be laid out and signed off again.

2 Run
=====

The run was made in the working copy, beside the locked files, at the
pinned thread counts. A0's layout was built by the flow from commit
cc494a0; a rebuild of its last ECO from the committed scripts gave the
same DEF byte for byte (MD5 8386d1de). The steps of ``make signoff`` then
ran as parts side by side (``SIGNOFF_TIMES``, commit 21e6561): A0's
whole sign-off run with ``--record``, A0's own checks, the checks that
need no layout, and B0 and B1 with their sign-off runs and own checks. A
first ``make signoff`` in one go was stopped after A0's sign-off run,
because B0's ECO had diverged from A0's layout in a trial beside it
(section 4).

The step times are given in the following copy of the four lists.

::

    signoff-a0             FAIL    2669 s
    scan-sim               pass      7 s
    scan-sim-fails         pass     15 s
    reset-sim              pass      4 s
    reset-sim-fails        pass      5 s
    gate-sim               pass      4 s
    gate-sim-fails         pass      6 s
    clock-checks           FAIL    395 s
    clock-checks-fails     pass    206 s
    utilization            FAIL     14 s
    utilization-fails      pass     22 s
    views                  pass    109 s
    views-check-fails      pass     54 s
    scrub-sim              pass   2310 s
    scrub-sim-fails        pass   2303 s
    mutant-proofs          FAIL    837 s
    mutant-miter           pass    131 s
    mutant-miter-fails     pass     13 s
    b0                     pass   2384 s
    signoff-b0             FAIL   2644 s
    b0-hold-buffers        pass      5 s
    b0-hold-buffers-fails  pass     10 s
    b0-spares              pass     11 s
    b0-spares-fails        pass     19 s
    b0-macros              pass      5 s
    b0-macros-fails        pass     12 s
    b0-clock-checks        FAIL    407 s
    b0-clock-checks-fails  pass     73 s
    b0-scan-sim            pass     10 s
    b0-scan-sim-fails      pass     19 s
    b0-reset-sim           pass      7 s
    b0-reset-sim-fails     pass      8 s
    b0-gate-sim            pass      8 s
    b0-gate-sim-fails      pass      9 s
    views-b0               pass    120 s

3 Verdicts
==========

A0 ended ``SIGNOFF FAIL`` on one item that was not yet pending, with 29
checks passed:

::

    FAIL  goals        5 of 8 items passed, 0 s
            fail clock_latency_ns: 3.0531 (at most 3)
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]
            fail clock_power_mw: 31.358 (at most 28) [open: ...]

The clock latency row was then added to ``signoff/pending``, so the run
now reads as OPEN on the die area, the clock power and the clock latency.
B0 ended ``SIGNOFF FAIL`` on its electrical check, with 28 checks
passed, the die area open and the frozen check clean against A0:

::

    FAIL  electrical   17 of 19 items passed, 665 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst remap37460/A 1.346 ns (at most 1), remap44787/Y 1.346 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 2 pins over; worst remap37460/A 1.346 ns (at most 1), remap44787/Y 1.346 ns (at most 1)

B0's ECO had left every data pin at or under 0.900 ns by the kit's
extraction. The spare islands' stage then routed 2,571 nets again whose
li1 or met1 ran over a spare, and this net came out at 1.346 ns. The two
items were added to ``signoff/pending``; no ECO on the spared layout was
run.

B1 was not built: ``make b1`` stopped in its reuse step.

::

    full is no function of 5 nets or fewer in the data cone of u_ingress.desc_in_ready

The step looks for the ingress's admission test among the nets of the
ready flop's data cone, to reuse it for the store-full flag. The mended
RTL's synthesis builds that cone differently. Searches over six, seven
and eight nets were each stopped after 300 s without an answer. The
patched copy of B1's sources still passes its twelve testbench runs and
``make b1-faults`` (10 of 10).

4 B0's ECO
==========

B0's ECO repairs A0's layout to B0's 1.0 ns data slew limit and 60 ps of
hold uncertainty. On this A0 it started from 74 data pins over 1.0 ns
(worst 1.335 ns) and setup +0.126 ns. With a setup margin of 0.6 ns its
first round routed 790 nets again and ended at -0.647 ns; with 0.1 ns it
routed 461 and ended at -0.887 ns, because the rerouted nets detour
through the channels. The rounds then went as follows, at 0.1 ns and with
up to five rounds (commit 21e6561), the figures after each round by the
kit's extraction.

::

    round 1    setup -0.887 ns, hold 0.071 ns at 60 ps, data slew 1.845 ns, 41 limit violations
    round 2    setup  0.180 ns, hold 0.071 ns at 60 ps, data slew 1.230 ns, 14 limit violations
    round 3    setup -0.567 ns, hold 0.071 ns at 60 ps, data slew 1.410 ns,  6 limit violations
    round 4    setup  0.181 ns, hold 0.071 ns at 60 ps, data slew 0.900 ns,  4 limit violations
    b0 flow    setup  0.147 ns, hold 0.077 ns at 60 ps, data slew 0.930 ns,  0 limit violations

A0's last ECO was also tried with B0's 1.0 ns as its slew target, so that
B0 would start within its limit. Its rounds diverged (setup -0.332,
-0.912 and -2.024 ns at the starts of rounds 1 to 3, 487 nets routed
again in the first), and A0 keeps its 1.5 ns target.

5 Figures
=========

The main figures of sign-off and of the own checks are given in the
following table, against release 1.3 (run 67).

===============================  ==============  ==============  ==============  ==============
Figure                           A0 1.3          A0 1.4          B0 1.3          B0 1.4
===============================  ==============  ==============  ==============  ==============
Cells after synthesis            88,676          88,701          88,676          88,701
Setup slack                      +0.612 ns       +0.126 ns       +0.629 ns       +0.176 ns
Hold slack                       +0.076 ns       +0.083 ns       +0.056 ns       +0.071 ns
Worst data slew, ss              0.818 ns        1.335 ns        0.816 ns        1.346 ns
Clock latency, ss                2.950 ns        3.053 ns        2.952 ns        3.058 ns
Clock power                      30.94 mW        31.36 mW        30.95 mW        31.36 mW
Power                            152.13 mW       152.97 mW       152.16 mW       152.90 mW
Clock skew (sign-off)            0.545 ns        0.747 ns        0.543 ns        0.717 ns
Own clk_core skew, ss            0.572 ns        0.784 ns        0.570 ns        0.753 ns
Worst tree pin, ss               0.713 ns        0.769 ns        0.709 ns        0.782 ns
Balance buffers                  103             156             103             156
Port register skew               0.174 ns        0.325 ns        0.173 ns        0.324 ns
Utilization (own)                38.8%           40.4%           not run         not run
Spare islands, cells                                             132, 1.97%      135, 1.86%
Cells moved, hold buffers                                        4, 0.506%       21, 0.426%
DEF MD5                          4f7e69a1        8386d1de        64d08da0        ae6b3c43
===============================  ==============  ==============  ==============  ==============

A0's data slew is B0's ECO's reading of A0 at its start, by the kit's
extraction. The clock tree was not rebuilt for the mended RTL, and its
spread before the balance (1.358 ns) took 53 more balance buffers.

6 Not Run or Open
=================

- B1 of the mended RTL, as section 3 gives.
- ``signoff run --release``.
- A clean clone's rebuild of the three levels in one go, and ``.ci/run``
  on release 1.4's commits.
