.. ============================================================================
.. run44_extraction.rst   The flow's extraction against sign-off's
.. ============================================================================

=============================================
Run 44: The Flow's Extraction Against Sign-off
=============================================

1 Cause
=======

On the run 41 layout the flow's extraction showed 0.221 ns of ``clk_core``
skew where sign-off's showed 0.541 ns, and the tree, its repair and the
0.5 ns setup margin of the routing stage all rested on the lighter reading.
Run 44 compared the two on the routed layout of run 42, with its netlist
and constraints unchanged, so that only the parasitics differ.

``scripts/compare_parasitics.py`` reads the DEF's routing (length on each
layer and vias on each cut layer of every net) and any number of SPEFs. For
each SPEF it fits, by least squares over the 102,673 routed nets, the
capacitance and resistance per micron of each layer and the resistance of
each cut, and it compares SPEFs net by net on the 1,275 clock-tree nets and
on 5,000 data nets drawn with a fixed seed. The fits are given in the
following table, at ss for sign-off's maximum-RC extraction and for the two
flow extractions.

================  ===========  ===========  ===================
Quantity          Sign-off ss  Flow before  Layout tool, kit
                                            rules
================  ===========  ===========  ===================
C met3 (fF/um)    0.2072       0.1859       0.1964
C met4 (fF/um)    0.2289       0.1966       0.2134
R met1 (ohm/um)   1.668        1.203        1.660
R met3 (ohm/um)   0.2296       0.1676       0.2342
R via3 (ohm)      3.56         0.29         3.27
================  ===========  ===========  ===================

Two causes were found. The platform's rules file reads the wire resistance
27% to 28% low on every layer and met3 and met4 10% to 14% light, and the
platform's script sets via3 at 0.38 ohm and via4 at 0.006 ohm against the
kit's 3.41 and 0.38. The flow also read one SPEF at both corners. With the
kit's rules and cut resistances, the layout tool's own extractor came
within 3% on resistance, but read the long clock nets with about half of
sign-off's coupling (``clknet_2_1_0_clk_core``: 0.094 pF against 0.165 pF),
and none of its options or engine versions changed that.

2 Fix
=====

Every routed layout of the flow is now extracted by ``flow/extraction.tcl``
in the extractor that sign-off uses, with the kit's maximum-RC rules at the
slow corner, minimum-RC at the fast one and the kit's cut resistances. The
detailed-route stage, each balance round and the B0 ECO read these SPEFs.
The estimates before routing take per-layer values fitted to sign-off's
extraction (``flow/layer_rc.tcl``, specification, section 8.2).

3 Result
========

The following table gives the clock and slack figures of the run 42 layout
at ss in the func mode, from the own clock check and a timing session that
differ only in the SPEF read.

=========================  ==========  ========  ==========  ===========
Extraction                 Mean        Skew      Worst tree  Worst setup
                           insertion             pin slew    slack
=========================  ==========  ========  ==========  ===========
Sign-off                   5.163 ns    0.221 ns  0.723 ns    0.605 ns
Flow before                4.564 ns    0.490 ns  0.479 ns    0.649 ns
Layout tool, kit rules     4.837 ns    0.428 ns  0.575 ns    0.315 ns
Flow after                 5.163 ns    0.221 ns  0.723 ns    0.605 ns
Target                     within 5%   0.05 ns   within 10%  0.10 ns
=========================  ==========  ========  ==========  ===========

The flow's new extraction equals sign-off's SPEF of ss and ff line for line
after the header. The old one met the slack target only because its errors
cancelled.

::

    before  FAIL  clk_core skew ss_100C_1v60 func: 0.490 ns over 12967 sinks
            note  clk_core insertion ss_100C_1v60 func: latest 4.846 ns, mean 4.564 ns
    after   ok    clk_core skew ss_100C_1v60 func: 0.221 ns over 12967 sinks
            note  clk_core insertion ss_100C_1v60 func: latest 5.281 ns, mean 5.163 ns

The script failed, as it must, on a SPEF cut inside a net ("file ends
inside net _069155_"), on one cut at a net's end ("38538 routed nets of the
DEF missing") and on one with a planted line ("unparsed line: *XNET
junk"), each with exit status 1.

4 Not Checked
=============

Hold, the typical corner and the shift mode were compared net by net only,
not through the clock check or a timing session. li1, met5 and via4 carry
no signal wire in run 42 and keep the platform's or the kit's values. The
fitted wires before routing leave out via resistance, which spread along
the wire put the placement estimate of the insertion 0.96 ns over
sign-off's; on the run 42 placement the fitted values give 5.478 ns against
sign-off's routed 5.163 ns. Why the layout tool's extractor reads less
coupling on the long clock nets was not traced further.
