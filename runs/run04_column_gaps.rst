.. ============================================================================
.. run04_column_gaps.rst   Shared address nets between the macro columns
.. ============================================================================

============================================
Runs 04 to 06: Gaps Between the Macro Columns
============================================

1 Result
========

After run 03 the overflow left in the global route lay in the 20 um gaps
between macros of a row, beside the east edge, and at the west ends of the
channels. Run 04 widened the gaps, run 05 emptied them and thinned the
channel mouths, and run 06 took the rows out of the gaps.

2 Cause
=======

The nets in the overflowing gcells of the gap between ``u_desc_0`` and
``u_desc_1`` were read and write address nets that one driver shares between
two macros of a row (``net1884`` to ``addr0[0]`` of both), address nets that
reach pins on the macros' sides, and, after the gap had been widened,
repair buffers and gates that the legalizer had put on the 20 um of rows
left inside a 40 um gap (``rebuffer17197`` at x = 1367 um). The gap had
capacity for 4 tracks in a gcell and was asked for 8.

At the west end of the channel between rows 1 and 2, the placer had put
``u_order`` registers and gates at 20% density, and their nets crowded the
channel's mouth (capacity 20, usage 28).

3 Fixes
=======

The following changes were made, one run each, with the RTL changing
between runs as its authors worked.

=====  ====================================================================
Run    Change
=====  ====================================================================
04     Gaps between macros of a row 40 um (was 20 um), and 20 um (was 10 um)
       between the east column and the core's east edge. The logic band is
       589 um beside row 2 and 653 um beside the other rows.
05     No cells in the gaps during global placement, and a 60 um wide
       blockage of 30% density in the band at each channel mouth.
06     Rows stop 20 um beside the macros (10 um above and below), so no row
       stands in a gap; channels and strips take 10% density (was 20%).
=====  ====================================================================

The figures of the three runs are given in ``runs.csv``.
