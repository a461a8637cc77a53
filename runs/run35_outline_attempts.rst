.. ============================================================================
.. run35_outline_attempts.rst   Outlines at 5.30 mm2 and above, runs 35 to 40
.. ============================================================================

=============================================
Runs 35 to 40: Outline at 55% Utilization
=============================================

1 Cause
=======

The first outline (2,110 by 2,955 um, six macro rows) left the standard
cells at 38.0% of their region (run 34). The die area that 55% gives for
the frozen RTL's 985,977 um2 of cells is at most 5.30 mm2 at 1.40:1, which
does not hold six rows of macros with their channels. Five rows in the
two east columns, with the two next-pointer macros in the logic band, fit
a die of 1,945 by 2,723 um (5.296 mm2), whose rows cover 1,668,197 um2, so
the cells would fill 59.1% of them.

Each arrangement was built from the frozen netlist through placement,
stitch and global route, and judged there. The macros block met1 to met4
over 97% to 99.5% of their area, and signals may use met1 to met4 only, so
every route runs in the 39% of the core that the macros leave.

2 Arrangements
==============

The arrangements are listed in the following table. Rows are numbered from
north to south, and the channels lie between them.

===  ===================  ====================================================
Run  Outline (um)         Arrangement
===  ===================  ====================================================
35   1,945 x 2,723        Five rows of two macros, ``u_link`` beside
                          ``u_bucket_4`` in row 5; ``u_next_0`` above
                          ``u_next_1`` in the band on the south strip; four
                          channels of 122 um holding logic
36   1,945 x 2,723        ``u_link`` in row 1 and ``u_flow`` in row 5; one
                          next-pointer macro in each of the band's north-west
                          and south-west corners, so that no channel is closed;
                          rows 1 and 5 mirrored towards the centre
37   1,945 x 2,723        As run 36 with rows 1, 3 and 5 mirrored, so that read
                          ports face two narrow channels of 60 um and write
                          ports two wide channels of 184 um, which hold logic
38   2,040 x 2,856        Run 37's arrangement on the outline at which global
                          route came under 65% of the adjusted capacity
39   2,040 x 2,856        Run 38 with a placement density of 0.52 in place of
                          0.62
40   2,040 x 2,856        Run 38 with 60 um between the macro columns, clock
                          port over the centre of the sinks, and taken on to
                          detailed routing
===  ===================  ====================================================

3 Result
========

The global routes are given in the following table. Usage and overflow are
counted against the capacity that the flow's layer adjustments leave; run
40 was also routed against the full tracks, where 2,018 tracks overflow.

===  =========  ==========  ===========  ==================================  ===========
Run  Die (mm2)  Usage       Overflow     Worst spot                          Setup (ns)
===  =========  ==========  ===========  ==================================  ===========
34   6.235      54.2%       17,928       (band, 1 in the channels)           (met)
35   5.296      94.1%       247,913      1,048% at (510.6, 621.0) um         not read
36   5.296      85.0%       174,772      693% at (510.6, 621.0) um           -2.139
37   5.296      84.9%       140,587      391% at (510.6, 676.2) um           -1.164
38   5.826      63.0%       54,422       154% at (1,324.8, 1,587.0) um       -2.838
39   5.826      69.0%       61,427       330% at (1,324.8, 1,918.2) um       -2.107
40   5.826      63.8%       74,975       586% at (579.6, 2,277.0) um         -0.670
===  =========  ==========  ===========  ==================================  ===========

The placed wire length is the same in every run: the half-perimeter sum is
4.26 to 4.34 Mum at placement, against 4.15 Mum in run 34's routed layout.
The global routes need 0.99 to 1.19 M gcell-edge tracks, and the adjusted
capacity is 1.27 M tracks at 5.30 mm2, 1.57 M at 5.83 mm2 and 1.82 M at
6.24 mm2. At 5.30 mm2 the demand without detours is 79% of the capacity,
and 85% or more with the detours around the narrow passes, against 52% to
54% in run 34. Runs 35 to 37 were not taken further.

Run 35 closed the channel below row 4 and the south strip with the
next-pointer stack, and every net between them and the band ran through the
20 um gap beside the stack (1,048%). Run 36 opened that channel, but
turning the write ports of row 5 into it put the write ports of two rows,
about 200 nets with the side pins, into one channel. Run 37 took the write
ports into two wide channels and gave the best of the three at this size,
with the 40 um gap between the columns now the tightest vertical path.

Run 40 was routed in detail to see whether the larger outline closes. The
stage after the tree read -3.729 ns at global route, repaired to -0.428 ns,
and -2.023 ns after antenna repair, on the sampler's arithmetic
(``u_sampler.fraction[2]`` to ``u_sampler.weight_a[25]``), which the narrow
band spreads over the band and the channels. The table gives the figure of
the route stage, before the tree; the figures above are those of the
detailed-route stage after the tree. The detailed router ended its
iterations with 16,014 violations after 6 minutes, and extraction then
refused the layout.

::

    [INFO DRT-0199]   Number of violations = 143951, 54696, 48457, 29610,
                      22890, 12891, 15412, 16458, 16014
    [ERROR RCX-0577] 3344 faults of the layout; no parasitics are kept.

4 Decision
==========

The outline of 5.30 mm2 and the 55% utilization are not met. Every
arrangement under the plan's rules has the same narrow passes, because at
the outline where the rows are filled to 55% (about 5.42 mm2) six rows of
macros do not fit the height, and five rows of two leave two macros at
least 455 um wide in a band at most 522 um wide (specification, section
7.3). Three arrangements at that size (runs 35 to 37) overflow the global
route by 140,587 tracks or more, and the best of them, enlarged to 5.83 mm2
(runs 38 to 40), neither met timing nor routed. The layout therefore stays
on the first outline of run 34, the best routed one, and the die area and
utilization stay listed with their figures. The scripts of runs 35 to 40
are not kept; the settings that decided them are given above.

Run 41 rebuilt the layout from the first outline's committed scripts. Its
DEF equals run 34's byte for byte, and its placement now also routes
globally against the full tracks, where nothing overflows (34.5% used),
beside the 17,928 tracks over the adjusted capacity.
