.. ============================================================================
.. run47_leaf_cells.rst   Lighter leaf cells below the taps
.. ============================================================================

======================================
Run 47: Lighter Leaf Cells below Taps
======================================

1 Cause
=======

The clock network of run 46 took 38.86 mW at sign-off against the goal of
28.0 mW. The layout tool's power report of the clock-tree stage, with the
typical Liberty and the placement's wire estimates, split it by cell: the
832 leaf cells below the taps took 31.3 mW, 13.7 mW of it internal power
and 17.7 mW in switching their nets, the sinks' clock pins and the leaf
wires. Of the leaf cells 800 were ``clkbuf_16``, each driving 14 to 25
sinks with 130 to 160 ps of slew at a register, well inside the 0.20 ns
aim. A ``clkbuf_16`` takes about 0.078 pJ a transition even at no load,
a ``clkbuf_8`` half of that, so the leaves' internal power follows their
count and size more than their load.

2 Trials
========

Each trial rebuilt the clock-tree stage on the stitched placement of run 46,
with one change to the tree builder's options below the taps, and the
clock group of the power report was read as above. The tree builder's
cluster limits (size and diameter) did not enlarge the clusters and added
a level, so only the leaf cells and the slew aim stayed in question. The
trials are given in the following table.

=====================================================  ==========  ============
Tree builder below the taps                            Leaves      Clock group
=====================================================  ==========  ============
Run 46: ``clkbuf_4`` to ``clkbuf_16``, aim 0.20 ns     832         42.81 mW
Leaves of ``clkbuf_8`` only, aim 0.20 ns               1,229       42.40 mW
No ``clkbuf_16``, aim 0.20 ns                          1,285       40.57 mW
``clkbuf_4`` to ``clkbuf_16``, aim 0.30 ns             694         41.22 mW
Leaves of ``clkbuf_8`` only, aim 0.30 ns               1,177       41.70 mW
No ``clkbuf_16``, aim 0.30 ns                          1,177       39.04 mW
=====================================================  ==========  ============

The last was routed and balanced by the flow and compared with run 46 on
the flow's final slow SPEF (the kit's extraction, equal to sign-off's): the
own clock check at ss in the func mode, and the power report with the
typical Liberty on that SPEF. The figures are given in the following
table.

==========================  ===============  ======================
Figure                      Run 46 (tree 3)  No ``clkbuf_16``, 0.30
==========================  ===============  ======================
Clock group power           43.70 mW         40.24 mW
Mean clk_core arrival       3.041 ns         3.138 ns
Latest sink                 3.311 ns         3.393 ns
Skew after balance          0.481 ns         0.382 ns
Balance buffers             61               68
Worst tree-pin slew         0.687 ns         0.739 ns
==========================  ===============  ======================

::

    ok    clock slew ss_100C_1v60 func: worst 0.739 ns at clock_tap_49/A (net clknet_hub_band_north_4), 0 of 16052 pins over 0.75 ns
    FAIL  clk_core skew ss_100C_1v60 func: 0.382 ns over 12967 sinks (24 SRAM clock pins), earliest 3.011 ns at u_profile.u_macro/clk0, latest 3.393 ns at u_wheel.g_link[34].u_scan.from_cursor[16]$_DFFE_PP1P_/CLK (limit 0.25 ns)
    note  clk_core insertion ss_100C_1v60 func: latest 3.393 ns, mean 3.138 ns

3 Result
========

The lighter leaves save 3.5 mW of the clock network's power, a third of
the 10.9 mW by which run 46 misses its goal, and neither goal of power
would pass with them. They take the mean insertion 0.10 ns later, which
would bring the clock latency to about the 3.0 ns goal, and the worst
tree pin to 0.739 ns, 11 ps under the limit. Tree 3 of run 46 therefore
stays, and the clock power and the power stand in the pending list.

The sinks' clock pins alone are 28.2 pF by the typical Liberty, 9.5 mW of
switching power if every edge reaches them, whatever the tree.

4 Not Checked
=============

The trials were judged with the layout tool's power report and the
default activity of the data nets, not with sign-off's power check, and
the last trial only at ss in the func mode.
