.. ============================================================================
.. run61_rotated_row.rst   Arrangement with one row of rotated macros
.. ============================================================================

=====================================
Run 61: Rotated Row at 5.30 mm2
=====================================

1 Arrangement
=============

The arrangement of section 7.5 of the specification that keeps no macro in
the band (``make concept CONCEPT=rotated_row``). Four rows of two or three
macros at R0 or MX stand east of the band, and ``u_bucket_2`` to
``u_bucket_4`` stand rotated (R270, R90, R270) in a fifth row along the
south strip, 80 um apart. The die is 1,945 by 2,723 um, the band 425 to
489 um wide, the channels 60 um. It was built from the frozen netlist
through placement, scan stitching and global route, at a placement density
of 0.62.

2 Result
========

The global route is summarized in the following table, against the
released layout's route stage (run 60).

=======================================  ==========  ===========
Figure                                   Released    Rotated row
=======================================  ==========  ===========
Die (mm2)                                6.235       5.296
Rows (um2)                               2,595,040   1,651,698
Demand (M tracks)                        0.954       1.030
Adjusted capacity (M tracks)             1.816       1.265
Usage                                    52.5%       81.4%
Overflow, adjusted (tracks)              12,877      148,578
Overflow, real tracks (tracks)           0           38,339
Setup at ss after repair (ns)            -0.776      -3.574
=======================================  ==========  ===========

The router's own summary of the congestion is kept with the tools' log
excerpts.

3 Diagnosis
===========

The demand rose by 8% over the released layout's, in the nets within one
tile (297,000 tracks against 248,300) and between tiles (85,500 against
69,500). The band is a third narrower, so the tile array spreads further
north and south, and the routes detour around the crowded band. The band
and every channel are over capacity across their width, and the worst spot
stands at the south end of the band beside the first rotated macro, whose
west face takes a full data port. The review's findings F6 and F7 had
predicted the band cut and the channel under the north row. The worst setup path (``u_delay`` to
``u_order``) is a congestion detour and was not analysed further.

The arrangement misses every term of the pass criterion and was not taken
further. The rotated macros' rings were left out of the power grid
(section 7.5), which does not change the signal routes, and no detailed
route, DRC or IR drop was run.
