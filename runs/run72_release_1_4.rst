.. ============================================================================
.. run72_release_1_4.rst   Release 1.4: B0's mcon fault mended, all levels
.. ============================================================================

=========================================================
Run 72: Release 1.4, B0's mcon Fault Mended, Every Level
=========================================================

1 Cause
=======

Run 71's B0 ended ``SIGNOFF FAIL`` on two markers of rule ct.1_b (an
mcon longer than 0.17 um) at (339.83, 1834.8), and B1's whole sign-off
run had not finished.

::

    fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (339.83, 1834.89) in yurt_dls, (339.83, 1834.72) in yurt_dls

The markers are the top and bottom edges of one mcon shape from x =
339.680 to 339.975 um. In B0's DEF the only routed via there is an
``L1M1_PR`` of ``net4786`` at (339.890, 1834.810), on the met1 ``SET_B``
pin of ``u_wheel.g_link[38].u_scan.from_cursor[44]`` (``sdfstp_1``). The
cell's own layout has an mcon at 6.640 to 6.810 um in x under that pin,
so the via's cut, 0.125 um to its right, joins it into one shape 0.295 um
long. The cells' LEF views carry no mcon, so the router's check could
not see it. A0 routed the same pin with an ``M1M2_PR`` via and a met1
patch, and the spare stage's slew round, which routed ``net4786`` again,
left the ``L1M1_PR`` there. A scan of every routed mcon via against the
cuts of the cell below it, from the cells' GDS, found this one via in B0
and B1 and none in A0.

2 Changes
=========

- A step after B0's spare stage, and after B1's ECO, lists every routed
  mcon via that partly covers a cut of the cell below it and mends it
  (``flow/mcon_overlap.py``, ``flow/via_trim.tcl``, commit ad5c856). It
  first took the via out of its net's wiring.
- The via had filled a notch of the net's met1 between the pin's pad and
  the pad of an ``M1M2_PR_M`` via, 0.10 um wide. The step now replaces
  the via by a met1 patch of its own met1 shape (commit 990baec), which
  keeps the notch filled and drops the li1 pad and the cut.

3 Runs
======

The run was made in the working copy, beside the locked files, at the
pinned thread counts, with the steps of ``make signoff`` in parts
(``SIGNOFF_TIMES``). A0 is run 70's layout (DEF MD5 8386d1de), whose
final DEF was written again from its database with the same MD5. B0's
ECO and spare stage are run 71's, kept, since their scripts did not
change; the new step, B0's DEF and GDS, B1's ECO and all three sign-off
runs were run at commit 990baec.

The first B0 (via taken out, DEF MD5 b159e85b) cleared ct.1_b but failed
two other checks at the same place.

::

    fail rules/Metal_Spacing/met1: 1 in .../routing/violations.txt: net4786 at 339.960 1834.810 um
    fail rule/m1.2: 2 of 'm1.2 : min. m1 spacing : 0.14um' at (339.96, 1834.71) in yurt_dls, (339.96, 1834.91) in yurt_dls

The router's check over a 20 um box there read one met1 spacing
violation on that layout and none on the layout with the patch. The
following step lists are those of the second B0 and of B1.

::

    signoff-b0             FAIL   3368 s   (repeated: OPEN, 3068 s)
    b0-hold-buffers        pass      6 s
    b0-hold-buffers-fails  pass     11 s
    b0-spares              pass     12 s
    b0-spares-fails        pass     23 s
    b0-macros              pass      6 s
    b0-macros-fails        pass     17 s
    b0-clock-checks        FAIL    511 s
    b0-clock-checks-fails  pass     94 s
    b0-scan-sim            pass     12 s
    b0-scan-sim-fails      pass     23 s
    b0-reset-sim           pass      8 s
    b0-reset-sim-fails     pass      9 s
    b0-gate-sim            pass      9 s
    b0-gate-sim-fails      pass     12 s
    views-b0               pass    156 s
    signoff-b1             FAIL   3190 s
    views-b1               pass    155 s
    b1-scan-sim            pass     11 s
    b1-scan-sim-fails      pass     22 s
    b1-reset-sim           pass      8 s
    b1-reset-sim-fails     pass      9 s
    b1-gate-sim            pass      9 s
    b1-gate-sim-fails      pass     10 s
    b1-equivalence         pass     41 s
    b1-equivalence-fails   FAIL    105 s
    b1-faults              pass    684 s

A sign-off step is marked FAIL on any verdict but ``SIGNOFF PASS``.

4 Verdicts
==========

A0's whole sign-off run, on the same DEF as run 70's and after the clock
latency row had joined the pending list, ended ``SIGNOFF OPEN`` with 29
checks passed and the same figures as run 70 (setup +0.126 ns, hold
+0.083 ns, clock latency 3.053 ns, clock power 31.36 mW, power
152.97 mW, DRC and LVS clean, planted faults 20 of 20).

::

    OPEN  goals        5 of 8 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]
            fail clock_latency_ns: 3.0531 (at most 3) [open: ...]
            fail clock_power_mw: 31.358 (at most 28) [open: ...]
    SIGNOFF OPEN yurt_dls (not signed off): 29 passed; open: goals

B0 (DEF MD5 b82b96c9) ended ``SIGNOFF FAIL`` with 28 checks passed. DRC
found no marker and failed only on the pending row of ct.1_b, which was
then taken out of ``signoff/pending`` with B1's, and B0's whole run was
repeated on the same layout after A0's. It ended ``SIGNOFF OPEN`` on the
die area alone, with 29 checks passed, DRC 3 of 3 items and the same
figures.

::

    FAIL  drc          3 of 4 items passed, 3343 s
            fail pending/rule/ct.1_b: nothing fails under the pending row yurt_dls_b0:drc:rule/ct.1_b: remove the row
    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 6.235e+06 (at most 5.3e+06) [open: ...]

B1's ECO (DEF MD5 9ed25236) gave the same figures as run 71's, and its
via step found no via to mend. B1's sign-off run, started after the rows
were taken out, ended as follows.

::

    PASS  frozen       10 of 10 items passed, 885 s
    PASS  routing      5 of 5 items passed, 1649 s
    PASS  lvs          12 of 12 items passed, 2321 s
    PASS  drc          3 of 3 items passed, 3167 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN yurt_dls_b1 (not signed off): 29 passed; open: goals

The figures of both are given in the following table, from sign-off's
runs but for the data slew, which is the stage's reading on the kit's
extraction.

=======================  ==========  ==========  ==========
Figure                   B0 (71)     B0 (72)     B1 (72)
=======================  ==========  ==========  ==========
Setup slack              +0.179 ns   +0.179 ns   +0.179 ns
Hold slack at 60 ps      +0.071 ns   +0.071 ns   +0.071 ns
Data slew                0.896 ns    0.896 ns    0.916 ns
Clock latency, ss        3.058 ns    3.058 ns    3.059 ns
Clock power              31.36 mW    31.36 mW    31.39 mW
Power                    152.90 mW   152.90 mW   152.92 mW
DRC markers              2           0           0
Router violations        0           0           0
=======================  ==========  ==========  ==========

B0's own clock check fails as in run 71 (0.753 ns of ``clk_core`` skew,
156 balance buffers, 0.782 ns on four hub pins at ss), and the failing
case of B1's own equivalence proof ends inconclusive as in run 71; both
stand in the pending list. Every other own check passed, each with its
failing case, and the views of B0 and B1 agree.

5 Not Run or Open
=================

- ``signoff run --release`` and a clean clone's rebuild of the three
  levels were not run.
