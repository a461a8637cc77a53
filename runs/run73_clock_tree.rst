.. ============================================================================
.. run73_clock_tree.rst   Release 1.4: the clk_core tree rebuilt for the mended RTL
.. ============================================================================

==========================================================
Run 73: Release 1.4, the clk_core Tree Rebuilt for the RTL
==========================================================

1 Cause
=======

Release 1.4's layout (runs 70 to 72) kept release 1.3's tree scripts on
the mended netlist. Its own clock check read four inputs of the east clock
hubs at up to 0.769 ns of slew at ss against the 0.75 ns limit, a
``clk_core`` skew of 0.784 ns with 156 balance buffers against 1.3's
0.572 ns and 103, and sign-off a clock power of 31.36 mW against 1.3's
30.94 mW and a mean ``clk_core`` insertion of 3.053 ns against the 3.0 ns
goal. CI took 4,191 s against 1.3's 1,183 s.

2 Reading of Run 70's Tree
==========================

Run 70's routed tree was read stage by stage with the flow's extraction at
ss, before the balance (late derate included, rise transitions).

- The east trunk, one ``clkinv_16`` under the port, drove six channel
  feeds over 1,762 um of wire: its slew at the far feeds was 0.741 ns, and
  the channel lines' taps and gates came 1.90 to 2.74 ns after the port,
  against 1.97 to 2.35 ns in the band.
- The feed of the southernmost channel stood at the hub's height and ran
  2,572 um down the band and along the channel to its two line drivers,
  each at the middle of its loads; its loads' slew was 0.743 ns (0.769 ns
  in the own check of the final layout).
- Of the 61,354 um of the trunk's nets, 23,968 um lay on met1 and met2.
- Below a gate of 64 to 70 registers the gate, the tree builder's root and
  a level of leaves took 1.10 ns; below a band tap, 0.80 ns. The 8,300
  gated registers thus set the mean, and the balance brought the 4,300
  free ones up to them.
- The latest sinks were the SRAM capture registers behind two channel
  gates (3.63 and 3.67 ns). After the balance the earliest was a single
  SRAM clock pin at 2.933 ns, 0.13 ns under the next stage, which the
  balance's last inserting round had left there.

3 Trials at the Tree Stage
==========================

Twenty-five trials rebuilt the tree stage from the same stitched placement
at four threads, each read with the flow's placement estimates at ss (late
derate included, rise transitions). The estimates read the trunk's slews
about a fifth under the routed extraction. The figures are given in the
following table: the mean and the latest ``clk_core`` sink, the spread of
the band's and the channels' tap and gate inputs, and the worst slew at
the loads of a trunk net (trunk) and of a channel feed (feed), for the
trials that decided the next step.

=====  ===========================================  =====  =====  ===========  ===========  =====  =====
Trial  Tree                                         Mean   Last   Band taps    East taps    Trunk  Feed
=====  ===========================================  =====  =====  ===========  ===========  =====  =====
t0     run 70's                                     2.910  3.468  1.86-2.07    1.85-2.58    0.594  0.612
t1     east trunk cut in two on the port's          2.989  3.318  1.95-2.16    1.57-2.43    0.473  0.545
       inverter, feeds at the band's east edge
t2     t1, ``clkinv_16`` at the port                3.026  3.354  1.99-2.20    1.61-2.47    0.468  0.544
t12a   northern feeds on the north trunk            2.992  3.327  1.87-2.23    1.84-2.42    0.594  0.603
t16    northern feeds on the north and south        2.987  3.310  1.93-2.18    1.79-2.42    0.555  0.603
       trunks
t20    east trunk a ``clkbuf_16`` on the port       3.036  3.888  1.98-2.19    2.26-3.00    0.879
t27    both east trunks behind a ``clkbuf_8``       2.852  3.564  1.80-2.01    1.81-2.67    0.468  0.603
t33    northern feeds behind a ``clkbuf_8``,        2.920  3.348  1.87-2.08    1.88-2.42    0.534  0.542
       southern feeds 250 um lower
t35    run 70's, channel line drivers at the west   2.906  3.322  1.86-2.07    1.76-2.44    0.594  0.509
       end of their loads
t36    t35, the two southernmost feeds on the       2.957  3.224  1.92-2.13    1.62-2.34    0.512  0.502
       north and south trunks
t22    t20 with the east trunk cut in two, and the  3.026  3.744  1.98-2.19    1.83-2.77    0.694  0.602
       tree builder's root taken out behind gates
       of up to four leaves
t37    t36 with sink clusters of up to 20 within    2.966  3.221  1.91-2.12    1.62-2.34    0.512  0.502
       150 um
=====  ===========================================  =====  =====  ===========  ===========  =====  =====

Every load added to the
port's inverter, and every input of the port itself, moved the band
later: the port's ``buf_2`` driver and the inverter's edge set the start of
every branch. The gates' roots and larger sink clusters gave nothing.

4 Routed Trials
===============

Eleven trees were routed by the detailed-route stage at eight threads
(seven for 73h) and read with the flow's extraction at ss before the
balance. The figures are given in the following table: the mean, the 95th
percentile and the latest sink, the band's tap and gate inputs, and the
worst slew at the loads of a trunk net and of a channel feed.

=====  ============================================  =====  =====  =====  ===========  =====  =====
Run    Tree                                          Mean   p95    Last   Band taps    Trunk  Feed
=====  ============================================  =====  =====  =====  ===========  =====  =====
70     run 70's                                      3.078  3.419  3.666  1.97-2.35    0.741  0.743
73a    t1                                            3.201  3.452  4.224  2.07-2.38    1.366
73b    t16                                           3.303  3.584  3.667  2.11-2.53    0.754  0.765
73c    t33                                           3.214  3.468  3.850  2.13-2.40    0.669  0.951
73d    run 70's, all 68 trunk nets on met3, met4     3.178  3.449  3.689  2.05-2.37    0.730  0.800
73e    t33, all trunk nets on met3, met4             3.187  3.435  3.628  2.06-2.35    0.677  0.786
73g    t35, long trunk nets on met3, met4            3.123  3.349  3.529  2.01-2.24    0.749  0.683
73h    t35 with the southern feeds on the south      3.171  3.556  3.657  1.92-2.48    0.713  0.702
       trunk, as 73i
73i    73g, channel lines on met3, met4 too          3.122  3.339  3.558  2.05-2.25    0.744  0.690
73j    t36 as 73i                                    3.157  3.419  3.489  2.03-2.34    0.597  0.617
73k    73j, band lines with the plain rule           3.148  3.399  3.475  1.99-2.33    0.581  0.623
73l    t35 with only the channel nets on met3,       3.138  3.420  3.559  1.98-2.35    0.772  0.665
       met4, band lines with the plain rule
=====  ============================================  =====  =====  =====  ===========  =====  =====

- 73a: the far east trunk, moved to the band's east edge, was routed
  3,282 um round through the channels, with 1.37 ns of slew at its loads.
- 73c: a feed of 2.3 mm ran 1.1 mm on met1, and its loads came to 0.95 ns
  of slew.
- 73d: held to met3 and met4 with the wide rule, the band lines made the
  band's taps about 0.1 ns later; held there with the plain rule (73k),
  they lie on met3 and met4 by the router's choice, and 4,107 um of the
  trunk's 59,345 um remain on met1 and met2.
- In the balance of 73g, resizing a stage routed its channel line again,
  and the line ran 1.2 of its 1.6 mm on met1 and met2 and came 0.2 ns
  later, which the range on the channel lines (73i) prevents.
- 73j and 73k keep every pin of the trunk under 0.63 ns of rise slew at
  ss. 73k is the tree that was kept. No tree routed here brought the mean
  insertion before the balance under run 70's 3.078 ns.

5 Balance
=========

The balance of 73k was run three times; the figures after the balance are
the flow's, at ss.

- Window 0.30 ns, one buffer a stage and round: four rounds with 36, 10
  and 1 buffers; the earliest sink stayed at 2.61 ns after the third
  round, 0.9 ns under the latest.
- Window 0.30 ns, chains of up to four buffers: 48 buffers in two rounds,
  the mean 3.182 ns and the sinks spread over 0.648 ns after the hold
  stage; ten stages of one SRAM clock pin stayed 0.1 to 0.25 ns under the
  rest, since their resizing added a few tens of picoseconds.
- Window 0.30 ns, chains, and a floor 0.50 ns under the latest sink, under
  which a stage takes a buffer from 0.10 ns of delay on: four rounds with
  67, 18 and 12 buffers, and the sinks spread over 0.505 ns after them.

The last is the balance of release 1.4's A0.

6 Leaf Stage
============

A0's first whole sign-off run on this layout (DEF MD5 956eda81) failed
the clocks check at tt: the 28 register clock pins behind one lag gate
came to 154.28 ps against 150 ps. The tree builder's root there drives
the 28 registers itself, and the router had laid that leaf net on met3
and met4 (0.243 ns at ss by the flow's extraction), where run 70's router
had laid the same net on met1 and met2. The run was stopped, and a leaf
stage after the last ECO now routes every leaf net with a register or
SRAM clock pin over 0.235 ns at ss again on met1 and met2 (commits
17ffd76 and 5a0e416). It routed the one net again (1.6 s of detailed
route, no violation), and the worst clock pin came to 0.233 ns at ss.

7 Result
========

A0 was built by ``make final`` from commit 5a0e416's scripts at eight
threads (DEF MD5 7a79d2cc), in the working copy beside other jobs. Its
stages took 0.5 minutes for the tree, 11.5 for the detailed route with
its extraction, 9.8 for the balance's four rounds (67, 18 and 12 buffers,
and a measuring round), 11.6 for the last ECO's three rounds (166 cells
added and 164 resized in the first, setup from -0.949 to +0.054 ns) and
2.9 for the leaf stage. Its figures are given in the following table,
against run 70's.

===================================  ============  ============
Figure                               Run 70        Run 73
===================================  ============  ============
Worst tree pin slew, ss (own)        0.769 ns      0.648 ns
Tree pins over 0.75 ns (own)         4             0
``clk_core`` skew, ss (own)          0.784 ns      0.504 ns
Balance buffers (own)                156           97
Mean ``clk_core`` insertion          3.053 ns      3.048 ns
Clock power                          31.36 mW      31.31 mW
Clock-pin slew at tt                 138.3 ps      147.9 ps
Clock skew (sign-off)                0.747 ns      0.480 ns
Port register skew                   0.325 ns      0.186 ns
Setup slack, both modes              +0.126 ns     +0.055 ns
Hold slack, both modes               +0.083 ns     +0.092 ns
Power                                152.97 mW     153.24 mW
Utilization (own)                    40.4%         40.5%
===================================  ============  ============

8 Sign-off and Own Checks
=========================

A0's whole sign-off run with ``--record`` (2,335 s at eleven threads,
beside B0's ECO) ended as follows; the die area, clock latency and clock
power items are in the pending list.

::

    OPEN  goals        5 of 8 items passed
            fail die_area_um2: 6.235e+06 (at most 5.3e+06)
            fail clock_latency_ns: 3.0481 (at most 3)
            fail clock_power_mw: 31.312 (at most 28)
    SIGNOFF OPEN yurt_dls (not signed off): 29 passed; open: goals;
            not applicable: frozen, rebuilt, levels, record

The own checks on A0 gave the following step times.

::

    equivalence            pass     30 s
    scan-sim               pass      6 s
    scan-sim-fails         pass     12 s
    reset-sim              pass      3 s
    reset-sim-fails        pass      3 s
    gate-sim               pass      4 s
    gate-sim-fails         pass      5 s
    check-route            pass     18 s
    check-route-fails      pass     19 s
    utilization            FAIL     16 s
    clock-checks           FAIL    283 s
    clock-checks-fails     pass    153 s
    views                  pass     89 s
    views-check-fails      pass     49 s

The netlist runs ran on the layout before the leaf stage, whose netlist
is the same. ``make clock-checks`` fails on its own targets alone: the
0.25 ns skew, the 50 balance buffers and the 0.50 ns slew aim.

9 Not Run
=========

- B0 and B1 on run 73's A0. ``make b0`` from it (at four threads, beside
  A0's sign-off run) converged in five ECO rounds, read by the kit's
  extraction as follows, but its spare stage stopped on the placement
  check after placing 142 islands of 2,130 cells and routing 3,109 nets
  again: ``[WARNING DPL-0011] Padding check failed (1)`` and ``[ERROR
  DPL-0033] detailed placement checks failed during check placement``.
  The cause was not traced. B1's ECO, both whole sign-off runs, their own
  checks and views were not run, and the signed-off B0 and B1 of release
  1.4 remain run 72's, on run 70's A0.

::

    start kit  setup 0.054 ns, hold 0.066 ns at 60 ps, data slew 1.326 ns, 97 limit violations
    round 1    setup -1.672 ns, hold 0.072 ns at 60 ps, data slew 2.596 ns, 56 limit violations
    round 2    setup -0.202 ns, hold 0.072 ns at 60 ps, data slew 1.709 ns, 22 limit violations
    round 3    setup 0.105 ns, hold 0.072 ns at 60 ps, data slew 1.341 ns, 5 limit violations
    round 4    setup 0.107 ns, hold 0.072 ns at 60 ps, data slew 1.450 ns, 2 limit violations
    round 5    setup 0.107 ns, hold 0.072 ns at 60 ps, data slew 0.899 ns, 0 limit violations

- A balance to a lower reference share on this tree, and any trunk that
  brings the band's taps earlier than run 70's.
- ``.ci/run`` on these commits, ``signoff run --release`` and a clean
  clone's rebuild.
