.. ============================================================================
.. run51_gated_tree.rst   Clock trees around the clock gates, at the tree stage
.. ============================================================================

=====================================================
Run 51: Clock Trees around the Clock Gates
=====================================================

1 Cause
=======

The gated RTL (specification, section 2.4) puts 8,659 of the 12,967
``clk_core`` sinks, 8,636 registers and 23 SRAM clock pins, behind 212
clock gates. The
tree of release 1.1 had one trunk and two taps for its 40 gates, and its
taps spread by 0.37 ns along lines of about 1,300 um (finding F1). Each
trial below rebuilt only the tree stage, from the same stitched placement
of the gated netlist, at four threads, and read the arrival at every
register and SRAM clock pin at ss from the flow's estimates, which are
fitted to sign-off's extraction (specification, section 8.2). The trials'
databases are not kept; the figures come from their logs.

2 Trials
========

The trials and their figures are given in the following table. Times are
in ns at ss with the late derate. "95%" is the narrowest window that
holds 95% of the sinks, and "Inputs" the spread of the arrivals at the
inputs of the taps and gates, band and channels together.

=====  ==========================================  =====  =====  =====  =====  =====  ======  =====  ======
Trial  Tree                                        First  Last   Mean   Gated  Free   Inputs  95%    Setup
=====  ==========================================  =====  =====  =====  =====  =====  ======  =====  ======
g1     hub at the sinks' centre of weight, 54      1.88   4.03   3.27   3.43   2.96   1.02    1.34   +0.290
       taps, gates in the lines, each gate alone
       driving its registers
g2     hub halfway up the band, 10 lines a side    2.05   3.83   3.38   3.41   3.30   0.75    0.54   +0.406
       over the whole side, the tree builder's
       root kept behind gates
g3     binary distribution in four levels from     1.98   4.96   4.51   4.55   4.43   2.08    0.68   -0.521
       the hub down the band
e1     g2 with 18 lines a side                     2.06   3.62   3.26   3.28   3.22   0.70    0.48   +0.343
e2     e1 with each gate driving its leaves        2.06   3.80   3.31   3.35   3.22   0.70    0.63   +0.323
e3     e1 with the hub 250 um north                1.98   3.61   3.18   3.23   3.08   0.75    0.67   +0.288
e4     60 taps, 6 loads a line over the side,      2.29   3.84   3.32   3.32   3.34   0.71    0.30   +0.398
       every root kept
e5     e4 with compact lines, each driver at its   2.29   3.74   2.97   3.06   2.79   0.72    0.85   +0.279
       slab
e6     e5 with a spine buffer a side at the hub    2.29   3.97   3.48   3.49   3.48   0.95    0.28   +0.206
e7     e6 with the north spine at the port         2.29   3.97   3.19   3.28   3.01   0.93    0.85   +0.206
e8     e5 with every root taken out                2.06   3.72   2.95   3.13   2.57   0.72    1.18   +0.305
e10    e8 with no tree behind the gates            2.06   3.78   3.00   3.21   2.57   0.72    1.34   +0.451
e12    e6 with two spine buffers a side            2.28   3.83   3.36   3.36   3.35   0.85    0.32   +0.317
e13    e12 with three, every root taken out        2.06   3.77   3.29   3.39   3.09   0.80    0.70   +0.365
e14    e12 with three spine buffers a side         2.29   3.77   3.31   3.32   3.30   0.80    0.35   +0.329
e15    e14 with each slab's registers split in     2.28   3.64   3.31   3.32   3.28   0.81    0.35   +0.300
       two by x
=====  ==========================================  =====  =====  =====  =====  =====  ======  =====  ======

3 Reading
=========

- Lines over a whole side (g2, e1, e4) carry 0.47 to 0.59 pF each, so their
  drivers have 0.7 to 0.9 ns of slew at ss and the gates behind them take
  up to 0.6 ns. Compact lines, each driver at the middle of its slab of
  six taps and gates, carry 0.13 pF and reach their loads within 0.01 to
  0.02 ns of each other (e5).
- The port stands on the north edge, so a south driver sees 1,450 um more
  trunk than a north one. With the drivers on the roots' trunks the two
  halves differ by 0.6 ns (e5, e8); with a spine buffer a side at the hub
  both halves meet within 0.2 ns (e6, e12, e14), for 0.3 to 0.5 ns more
  insertion.
- A clock gate is a slower stage than a ``clkbuf_16`` tap: taking the tree
  builder's root out behind both left the gated registers 0.56 ns after
  the free ones (e8), and a gate driving its registers alone was slower
  still (g1, e10). With the root kept behind every tap and gate, gated and
  free registers come within 0.05 ns of each other on average (e14, e15).
- The binary distribution (g3) balances by construction but has nine
  stages of about 0.3 to 0.8 ns each, 4.5 ns in all.
- A tap whose registers spread over the band's width needed a third level
  below it and came 0.3 ns late (e14, ``clock_tap_24``); cutting each slab
  in two by x removed that tail (e15).
- No trial reaches the 3.0 ns goal for the mean insertion together with a
  narrow spread: the trees whose halves meet have means of 3.3 to 3.5 ns,
  and the two under 3.0 ns (e5, e8) split by 0.6 ns between the halves.

e15 is carried into routing and balance (run 52).
