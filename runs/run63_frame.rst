.. ============================================================================
.. run63_frame.rst   Arrangement of a logic region framed by macros
.. ============================================================================

===============================
Run 63: Frame at 5.30 mm2
===============================

1 Arrangement
=============

The arrangement of section 7.5 of the specification that places the logic
most compactly (``make concept CONCEPT=frame``). A logic region of about
1,222 by 1,243 um touches the west edge. Three rotated macros stand along
the north edge and four along the south edge, 50 um apart, and
``u_desc_1`` and ``u_bucket_0`` stand at R0 and MX on the east, with their
channels open to the region. ``u_next_0`` and ``u_next_1`` stand against
the west edge in the region's north-west and south-west corners, with the
west pins between them at a pitch of 1.8 um, and ``u_link`` stands in the
region's north. It was built from the frozen netlist through global route,
at a placement density of 0.62.

After the review (findings F12 and F13), the same frame was built once more
with a 40 um channel under the north row and ``u_link`` moved clear of the
north row's gaps into the middle of the region (``make concept
CONCEPT=frame_centre_link``).

2 Result
========

The global routes are summarized in the following table.

=======================================  ==========  ==========  ===============
Figure                                   Released    Frame       Frame, u_link
                                                                 in the middle
=======================================  ==========  ==========  ===============
Die (mm2)                                6.235       5.296       5.296
Rows (um2)                               2,595,040   1,628,554   1,628,554
Demand (M tracks)                        0.954       0.906       0.961
Adjusted capacity (M tracks)             1.816       1.267       1.267
Usage                                    52.5%       71.5%       75.9%
Overflow, adjusted (tracks)              12,877      89,464      131,367
Overflow, real tracks (tracks)           0           10,185      42,082
Setup at ss after repair (ns)            -0.776      -19.838     -9.278
=======================================  ==========  ==========  ===============

The router's own summary of the congestion is kept with the tools' log
excerpts.

3 Diagnosis
===========

The frame is the only arrangement of the six at this outline whose demand
fell below the released layout's, by 5%, and most in the classes that the
arrangement decides: nets between two tiles from 69,500 to 52,100 tracks,
nets within one tile from 248,300 to 219,000. It still needs 71.5% of its
capacity, where 52.5% is the most that the released layout routes from.
The worst spots stand at the mouths of the south row's gaps, where two data
faces and their capture registers meet the region, beside ``u_link`` and
``u_next_0`` in the region's north-west, and on the west face of
``u_next_0``, whose address pins stand 10 um from the die's edge. The setup figure comes from nets that repair left unbuffered
across the south row, such as ``u_enqueue.place_link[5]`` to ``din0`` of
``u_bucket_0`` through an ``and2_1`` driving 0.457 pF; it was not worked
further, since the route failed first.

The overflowing gcells of the first build are drawn in
``frame_congestion.png``, which ``make concept CONCEPT=frame`` writes
(yellow up to 110%, orange up to 130% and red above).

Moving ``u_link`` into the middle split the region: its south-west corner
became the worst spot (1,097%), and the demand rose by 6%. The review's
remaining concern, that the long nets do not shrink by the half that the
smaller capacity needs, is borne out by both builds.

The arrangement misses the pass criterion by a factor of six on the
adjusted overflow and was not taken further. The rotated rings were left out
of the power grid, and no detailed route, DRC or IR drop was run.
