.. ============================================================================
.. run48_release_1_1.rst   Release 1.1 from a clean checkout, A0 and B0
.. ============================================================================

=====================================================
Runs 48 and 49: Release 1.1 from a Clean Checkout
=====================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
04710ff, with an empty build folder, in one go: the flow from synthesis to
A0's GDS at 8 threads, A0's whole sign-off at 14 (run 48) and its own
checks, the B0 ECO, B0's whole sign-off (run 49) and its own checks and
views. It took 8,377 s. The clone stood outside the project's
folder, so sign-off's lock check had nothing to compare (N/A) in both
runs; ``signoff lock`` passes in the working copy.

The steps are given in the following excerpt of ``build/signoff/steps.txt``.

::

    signoff-a0             FAIL   2315 s
    scan-sim               pass      5 s
    scan-sim-fails         pass     14 s
    reset-sim              pass      5 s
    reset-sim-fails        pass      5 s
    clock-checks           FAIL    363 s
    clock-checks-fails     pass    188 s
    utilization            FAIL     15 s
    utilization-fails      pass     17 s
    views                  pass    104 s
    views-check-fails      pass     59 s
    scrub-sim              pass    631 s
    scrub-sim-fails        pass    552 s
    mutant-proofs          pass     99 s
    b0                     pass    565 s
    signoff-b0             FAIL   2218 s
    b0-hold-buffers        pass      5 s
    b0-hold-buffers-fails  pass      7 s
    b0-macros              pass      5 s
    b0-macros-fails        pass     13 s
    b0-clock-checks        FAIL    321 s
    b0-clock-checks-fails  pass     59 s
    views-b0               pass    104 s

2 A0 (Run 48)
=============

The flow rebuilt A0 to the figures of run 46, with the same four balance
rounds (31, 20 and 10 buffers, skew 0.960 to 0.480 ns at the flow's slow
extraction). The flow's slow SPEF of the final layout equals sign-off's
ss SPEF after the four header lines, and the flow's worst setup slack at
the last balance round, +1.020 ns, equals sign-off's +1.021 ns within
1 ps.

Sign-off ended SIGNOFF OPEN with 28 checks passed and the goals open:

::

    OPEN  goals        5 of 8 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06)
            fail clock_power_mw: 38.864 (at most 28)
            fail power_mw: 248.13 (at most 240.84)
    SIGNOFF OPEN yurt_dls (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record

The clock latency goal passed at 2.8959 ns (at most 3). Setup slack is
+1.021 ns and hold slack +0.077 ns, both at the worst corner and mode; the
tt clock-pin slew is 120.72 ps; the port register skew is 0.099 ns in the
func mode; the static drop is 0.31%; DRC, LVS, equivalence and the 18
planted faults pass. The own checks pass but the clock check (skew
0.481 ns, 61 balance buffers, tree-pin slew 0.687 ns against the 0.50 ns
aim) and utilization (39.3%), which stand in the pending list; each check's
failing case passes, the clock check's among them.

The clock check's report of the sinks' arrivals at ss in the func mode
shows where the skew lies. Of the 12,967 ``clk_core`` sinks, 8,012 arrive
more than 0.25 ns before the latest (3.311 ns), and 1,441 at 3.15 ns or
later, so the skew target needs the late tail brought forward, not only
the early sinks delayed. The earliest sinks are the registers behind three
clock gates of the register block (2.83 to 2.87 ns).

3 B0 (Run 49)
=============

``make b0`` read A0's routed database with the B0 constraints. A0 already
met hold at 60 ps, and 25 pins stood over the 1.0 ns data slew limit with
the kit's extraction. Two rounds ran:

::

    start kit  setup 1.020 ns, hold 0.057 ns at 60 ps and 0.077 ns at 40 ps, data slew 1.257 ns at antbuf44033/A, 25 limit violations
    round 1    setup 0.723 ns, hold 0.057 ns at 60 ps and 0.077 ns at 40 ps, data slew 1.067 ns at load_slew44182/A, 2 limit violations
    round 2    setup 0.723 ns, hold 0.057 ns at 60 ps and 0.077 ns at 40 ps, data slew 0.898 ns at _118640_/B, 0 limit violations

Sign-off of B0 ended SIGNOFF OPEN on the die-area goal alone, with 28
checks passed (lock N/A, see above), the frozen check among them with no
change to the clock tree, pins, pin order, outline or logic:

::

    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06)
    SIGNOFF OPEN yurt_dls_b0 (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

The figures of B0 against release 1.0 (run 43) are given in the following
table. The hold slack at 40 ps is the ECO's reading with the kit's
extraction, which gave sign-off's figures at 60 ps to the picosecond.

================================  ==============  ==============  ================
Figure                            B0 (run 43)     B0 (run 49)     B0 limit
================================  ==============  ==============  ================
Setup slack, worst corner         +0.614 ns       +0.723 ns       0 ns or more
Hold slack at 60 ps               +0.057 ns       +0.057 ns       0 ns or more
Hold slack at 40 ps (ECO)         +0.077 ns       +0.077 ns
Worst data slew, ss               0.852 ns        0.847 ns        1.0 ns
Clock skew (sign-off)             0.220 ns        0.465 ns        none
Port register skew                0.099 ns        0.099 ns        0.5 ns
Clock-pin slew at tt              142.9 ps        120.6 ps        150 ps
Clock latency (sign-off)                          2.897 ns
Power                             240.86 mW       248.15 mW
IR drop                           0.30%           0.31%           3%
DRC and LVS                       clean           clean           clean
Cells added (sign-off)            335             75              none
Cells added (ECO)                 343             78
Cells resized                     183             44              none
Cells moved                       8               2               3,076
Nets routed again (sign-off)      2,646           1,045           none
Hold buffers (``make``            0.156%          0.175%          under 2%
``b0-hold-buffers``)
================================  ==============  ==============  ================

The ECO needed far fewer cells than in release 1.0, since A0 now starts
with 1.02 ns of setup slack and 25 slew misses where run 42 had 0.61 ns and
146. The hold buffers are the A0 flow's 399 cells (1,731.7 um2) and the
ECO's 13 (48.8 um2), 0.175% of the cell area.

The ECO's count of added cells exceeds sign-off's by three, and the three
are ``diode_2`` cells (``ANTENNA_27`` to ``ANTENNA_29``), which the
router's antenna repair added after the ECO's own repair; the ECO counts
every new instance of the final DEF against its start, and sign-off's
``cells_added`` leaves diodes out. The eight cells by which the counts
differed in run 43 were antenna diodes in the same way.

B0's own clock check reads the same tree as A0's and fails in the same
way: ``clk_core`` skew 0.489 ns at ss over the 0.25 ns target, 61 balance
buffers, worst tree pin 0.687 ns against the 0.50 ns aim, and no pin over
0.75 ns. It stands in the pending list.

::

    FAIL  clk_core skew ss_100C_1v60 func: 0.489 ns over 12967 sinks (24 SRAM clock pins), earliest 2.830 ns at u_regs.g_horizon[1].count[19]$_DFF_PP0_/CLK, latest 3.319 ns at g_bucket_4.u_bucket_4.port1_rdata[31]$_DFFE_PP_/CLK (limit 0.25 ns)

After the run, the scan shift and the reset run of the routed netlist
passed on B0's netlist too, by hand in the same clone (``make scan-sim
reset-sim FINAL_NETLIST=build/b0/yurt_dls_b0.v``): all nine chains
compared over about 5,046 cycles each, and both resets.

4 Not Checked
=============

``signoff run --release`` was not run on either revision of 1.1; its
goals of power and die area would fail it. The faults check is not part
of B0's configuration, as in 1.0. The make target ends with an error,
since neither sign-off run ends SIGNOFF PASS and the clock checks and
utilization fail; every failing step stands in the pending list.

