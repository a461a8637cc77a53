.. ============================================================================
.. run66_b0_b1_signoff.rst   Sign-off of B0 with spares and of B1
.. ============================================================================

===================================
Run 66: Sign-off of B0 and B1
===================================

1 Runs
======

Whole sign-off runs of B0 with its 132 spare islands (run 64, with the
mix of two buffers) and of B1 (run 65), from the working tree at the
pinned thread counts, and the own checks of both (``make b0-checks``,
``make b1-checks``). A0 was not run again: its database and DEF equal
release 1.2's (run 58, MD5 4f7e69a1). These are not release runs.

2 Verdicts
==========

The verdicts are given in the following table.

=============  ======================================================================
Level          Verdict
=============  ======================================================================
B0             SIGNOFF OPEN on the die area alone; 30 checks passed
B1             SIGNOFF OPEN on the die area alone; 29 checks passed, frozen included
=============  ======================================================================

B0's first run of this session read a GDS older than its DEF, since
``make b1`` builds B0's DEF but not its GDS, and failed LVS and DRC on
79,333 missing shapes. The frozen check also failed there on the 132
spare flip-flops, which sign-off counts as added registers and tree sinks,
so B0's frozen table now lists them under ``except``. The run above is the
one after both were mended.

B1's first run failed the parasitics check on ``u_release.free_count[10]``,
whose branch joins the net's own via on its anchor pin through a
rectangle of metal. The extraction reads no rectangle, so the branch
stood apart from the net there, while LVS, which reads the GDS, passed.
The splice now also draws the join as wire.

3 Figures
=========

The main figures of both levels are given in the following table, with
release 1.2's B0 (run 59) beside them.

=================================  ==============  ==============  ==============
Figure                             B0 1.2 (59)     B0 (66)         B1 (66)
=================================  ==============  ==============  ==============
Setup slack, both modes (ns)       +0.630          +0.629          +0.629
Hold slack, 60 ps (ns)             +0.056          +0.056          +0.056
Cells added (B1: to B0)            124             2,107           0
Cells resized, moved               59, 4           59, 4           0, 0
Power (mW)                         152.14          152.16          152.18
Leakage (mW)                       0.1885          0.1885          0.1885
Clock skew (sign-off, ns)          0.545           0.543           0.543
Clock-pin slew at tt (ps)          148.1           148.6           148.6
IR drop                            0.23%           0.23%           0.23%
Router and DRC violations          0               0               0
Hold buffers (own)                 0.514%          0.506%          as B0
=================================  ==============  ==============  ==============

B0's power at tt on the workload rose by 0.02 mW, which the nets routed
again around the islands account for, since the spares switch nothing and
leakage moved from 0.18850 to 0.18851 mW. The cell count of B0 includes
the 1,980 spares.

4 Own Checks
============

``make b0-checks`` passed every step but the clock check, whose skew,
balance buffers and tree-slew aim stand open as in release 1.2. Its first
run counted the 132 tied spare clock pins among the register clock pins
that the tree must reach, and the check now leaves them out. The spare
check passed with 1.97% of the cells and a worst reach of 149.8 um, and
failed its broken copy as it must.

The patched RTL synthesizes to 81,445 cells against A0's 88,688, since
synthesis keeps another of its builds for it (effort 3 against 2). That
netlist serves only as the reference of B1's equivalence, and the figure
``synth_cells`` of B1's row in ``runs/signoff.csv`` is its count.

B1's frozen check against B0 found no change in the base layers, the
pins, their order, the outline, the clock tree (the flag's clock pin
listed) and the layers met4, via3, via4 and met5, and 110 nets routed
again. Its equivalence check proved the 13,055 registers' next states and
the 75 outputs equal to the resynthesized patched RTL, and its testbench
is the patched one, with the same coverage (99.1% of lines, 98.5% of
branches) and 26 of 30 and 18 of 20 mutants caught. The flag's clock pin
adds 0.02 mW of clock power (30.96 against 30.95 mW).

``make b1-checks`` passed the scan run through the nine chains, chain 1
at 1,619 flops, the reset run and the gate-enable run on B1's netlist,
each with its broken copies, and the ten deliberate bugs of the B1 change,
each of which fails its run. ``make views-b1`` built B1's views, which
agree with each other. The project's own equivalence step on B1's netlist
(``make b1-equivalence``) ended with no answer after its 3,000 s budget:
46 compare points stayed undecided and 135 registers of the reference
found no partner. It stands in the pending list, and sign-off's check,
which proves B1 whole, stands in for it.
