.. ============================================================================
.. run62_columns.rst   Arrangement of rotated macro columns
.. ============================================================================

=================================
Run 62: Columns at 5.30 mm2
=================================

1 Arrangement
=============

The arrangement of section 7.5 of the specification in which every data
face looks onto logic (``make concept CONCEPT=columns``). The nine 32x512
macros stand rotated in three columns of three, 30 um apart in a column,
with logic columns of 150 um between the macro columns and 60 um east of
the last. ``u_link``, ``u_next_0`` and ``u_next_1`` form a row at R0 along
the south strip, and the band west of the first column is 305 um wide. It
was built from the frozen netlist through global route, at a placement
density of 0.62.

2 Result
========

The global route is summarized in the following table.

=======================================  ==========  ==========
Figure                                   Released    Columns
=======================================  ==========  ==========
Die (mm2)                                6.235       5.296
Rows (um2)                               2,595,040   1,594,865
Demand (M tracks)                        0.954       1.173
Adjusted capacity (M tracks)             1.816       1.276
Usage                                    52.5%       91.9%
Overflow, adjusted (tracks)              12,877      260,751
Overflow, real tracks (tracks)           0           109,526
Setup at ss after repair (ns)            -0.776      -2.175
=======================================  ==========  ==========

The router's own summary of the congestion is kept with the tools' log
excerpts.

3 Diagnosis
===========

The demand rose by 23%, the most of the three arrangements, and every class
that joins units grew: the register block's own nets to 98,300 tracks and
the nets that reach three tiles or more to 134,100. The logic is split over
a 305 um band and three logic columns 2,110 um tall, which reach each
other only through the 30 um gaps between stacked macros and the channel
above the south row. The worst spots stand in those gaps and at the south
ends of the logic columns. The review's finding F10 had counted about 260
macro nets alone against about 265 adjusted tracks across that cut. The
worst setup path is the core reset's recovery path to the far end of the
columns.

The arrangement was not taken further. The rotated rings were left out of
the power grid, and no detailed route, DRC or IR drop was run.
