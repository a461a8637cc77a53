.. ============================================================================
.. run45_clock_tree.rst   Three designed clk_core trees
.. ============================================================================

=====================================
Run 45: Three Designed clk_core Trees
=====================================

1 Cause
=======

The first tree was built by the tree builder from the port. It had 4.9 ns
of insertion at ss by sign-off's clock latency, 0.723 ns of slew at its
worst tree pin and 1,276 buffers for 13,055 sinks, and it reached 0.25 ns of
skew only after the balance stage had added 452 buffers (run 42). Its
levels were many and its upper levels under-driven: ten ``clkbuf_16``
stages from the port to a register, three of them with 0.46 to 0.72 ns of
slew.

Three trees of the plan in the specification, section 8.1, were built on
the stitched placement of run 42, routed, extracted with the kit's rules
(which equal sign-off's, run 44) and read by the own clock check at ss in
the func mode. Each changed what the one before showed to be the cause of
its worst figure.

2 Trees
=======

Tree 1 had two roots, four drivers on each side of the hub over 36 band
taps, six channel drivers for six channel taps, and the clock gates on
their own hub-level taps. The SRAM clock pins were sinks of the tap of their
capture registers' group. The tree builder started each tap's tree with a
root buffer of its own, one stage more than planned, and its branches to
the far macro corners held back the groups that held a macro pin, so the
channel groups came last.

Tree 2 took the tree builder's root buffer out behind every tap and gate,
and gave each SRAM clock pin its own tap beside its group's tap on the same
driver. The insertion fell by 0.2 ns, but the gated branches, which now had
a stage fewer than the band, and the channel lines of up to 2,200 um, came
0.3 ns late, and a hub input reached 0.72 ns of slew.

Tree 3 has four roots and 54 band taps on six drivers a side, so that each
line carries fewer taps. The gates have a trunk of their own and a driver
beside them, the tree builder's root buffer stays behind each gate, and a
channel driver north of the hub stands on its trunk level with its
channel, which shortens its line. Its balance stage slows an early tap as a
whole by a ``clkbuf_16`` behind it, and leaves the hub's lines as they
are. A first form that sized taps down or put buffers ahead of them
rerouted the hub's lines and made the latest sink 0.9 ns later, and was
dropped.

The following table gives the figures of each tree at ss with the kit's
extraction, before any balance.

======  =============  ========  ===========  ================================
Tree    Mean arrival   Skew      Worst tree   Worst pin
        (with derate)            pin slew
======  =============  ========  ===========  ================================
1       3.254 ns       0.635 ns  0.782 ns     a channel tap's input
2       3.055 ns       1.206 ns  0.720 ns     a channel driver's input
3       3.012 ns       0.960 ns  0.686 ns     a band tap's input
======  =============  ========  ===========  ================================

Tree 3 was also built with a single-width, double-spacing rule on its
trunk and lines. It came 0.043 ns later, with 0.064 ns more slew, so the
double-width rule stays.

3 Result
========

The balance stage of tree 3 added 31, 20 and 10 buffers in three rounds and
took the skew from 0.960 ns to 0.480 ns, while the latest sink stayed at
3.310 ns.

::

    round 1  clk_core sinks 12967, earliest 2.349 ns, latest 3.310 ns, skew 0.960 ns
    round 2  clk_core sinks 12967, earliest 2.562 ns, latest 3.310 ns, skew 0.748 ns
    round 3  clk_core sinks 12967, earliest 2.787 ns, latest 3.310 ns, skew 0.523 ns
    round 4  clk_core sinks 12967, earliest 2.830 ns, latest 3.310 ns, skew 0.480 ns

The balance stops there because a buffer behind a tap adds about 0.3 ns,
and the sinks that remain early are within 0.25 ns of the target or belong
to a gate tap whose branches spread by 0.3 ns, so one more step would take
them past the latest sink. The 54 band taps alone spread from 2.94 to
3.31 ns before balance, because the taps at the far end of a line and those
with more leaves come later, so the tree does not reach 0.25 ns of skew
without balance, nor its 0.50 ns slew aim on the lines.

4 Not Checked
=============

The trees were compared at ss in the func mode. Trees 1 and 2 were not
repaired for setup and hold past the clock-tree stage, and were not timed
at the other corners. The sign-off figures of tree 3 are in run 46.
