.. ============================================================================
.. run57_inverter_tree.rst   Inverter stages, gate copies and the hold stage
.. ============================================================================

=========================================================
Run 57: Inverter Stages, Gate Copies and the Hold Stage
=========================================================

1 Cause
=======

Release 1.2 (runs 55 and 56) missed the 3.0 ns clock latency goal at
3.340 ns, which release 1.1 had met. Its own clock check at ss, with
sign-off's parasitics, gives the arrival at every pin of the tree. The
mean arrivals of its stages are given in the following table (ns, late
derate included).

=================  =====  ======  ==========  ==============
Stage              In     Out     Out slew    Net load (pF)
=================  =====  ======  ==========  ==============
Root               0.185  0.795   0.53        0.30 to 0.33
Spine              0.913  1.669   0.54        0.27 to 0.34
Line (band)        1.769  2.375   0.27        0.06 to 0.19
Channel feed       0.944  1.652   0.42        0.20 to 0.40
Channel line       1.712  2.478   0.68        0.20 to 0.35
Gate               2.410  2.812   0.15
Tap                2.356  2.670   0.10
Tree root          2.891  3.223   0.16
Leaves             3.193  3.510   0.10
=================  =====  ======  ==========  ==============

Three ``clkbuf_16`` stages took 2.19 ns from the port to the lines'
outputs: each drove 0.3 pF or more of trunk or spine, with output slews of
0.5 to 0.7 ns, which also slowed the stage after it. Below the taps and
gates, the tree builder's root buffer and one level of leaves added about
0.6 ns, and gates of 64 and 70 registers took two levels of leaves.

2 Trials at the tree stage
==========================

Each trial rebuilt the tree stage from the same stitched placement at
four threads, and was read with the flow's estimates at ss (late derate
included), which came about 0.12 ns under the routed extraction in this
run. "Power" is the flow's clock-network power at tt with every clock pin
toggling, a relative figure only. The trials' databases are not kept; the
figures come from their logs.

=====  ===========================================  =====  =====  =====  =====  =====  =====
Trial  Tree                                         Mean   Gated  Free   98%    Power  Cells
=====  ===========================================  =====  =====  =====  =====  =====  =====
e24    release 1.2 (run 52)                         3.321  3.342  3.280  3.538  49.7   1603
i1     a ``clkbuf_16`` under the port and           3.044  3.066  3.000  3.312         1603
       ``clkinv_16`` trunk, spine and feed stages
i3     i1 with channel lines of more than three     3.038  3.058  3.000  3.309  50.1   1603
       loads cut in two by x
i4     i3 with ``clkinv_8`` at the port and on the  2.984  2.999  2.955  3.207  49.6   1603
       band lines, ``clkinv_16`` channel lines
i5     i4 with one spine a side and a branch        3.157  3.175  3.121  3.339  49.9   1603
       inverter for each half of the side,
       ``clkbuf_16`` lines
i7     i4 with ``clkinv_16`` at the port            3.055  3.069  3.026  3.277  49.7   1603
i10    i4 with ``clkinv_16`` band lines             3.015  3.029  2.986  3.233  50.2   1607
k2     i4, leaves aimed at 0.25 ns                  2.962  2.968  2.952  3.154  45.6   1351
k4     i4, leaves aimed at 0.30 ns                  2.937  2.930  2.950  3.146  42.8   1113
k5     k4 with a copy of each gate of more than     2.890  2.843  2.984  3.151  40.6    839
       40 registers
k6     k5 with 120 band taps, lines of eight        2.882  2.864  2.920  3.136  45.2    995
k8     k5 with the root buffer behind each tap      2.820  2.843  2.772  3.090  39.2    773
       taken out
k9     k8 with a copy of each gate of more than     2.852  2.856  2.843  3.109  41.5    816
       24 registers
m1     k8, leaves aimed at 0.20 ns                  2.924  2.998  2.775  3.150  51.2   1690
m2     k8, leaves aimed at 0.22 ns                  2.911  2.978  2.776  3.147  48.6   1537
n2     m2 with ``clkinv_8`` channel lines           2.913  2.981  2.776  3.151  48.6   1537
m4     n2 without the gate copies                   2.912  2.997  2.741  3.208  47.1   1474
=====  ===========================================  =====  =====  =====  =====  =====  =====

Sink clustering of 24 and of 40 sinks within 250 um (on i1) changed the
cell count by under 3%, since the slew aim, not the cluster size, limits
each leaf.

3 Routed layouts
================

Four trees were routed and balanced by the flow at the pinned eight
threads in a working copy, and read by sign-off's parasitics, slack,
electrical, clocks, power and goals checks (the first also by equiv).

- k5 at 0.30 ns: mean insertion 3.032 ns, clock power 30.17 mW, but
  sign-off's clocks check failed on the clock-pin slew at tt, 191.7 ps
  against 150 ps with 4,376 of 13,031 pins over. 260 balance buffers.
  Sign-off's equivalence check passed on it, inverters and gate copies
  included.
- k8 at 0.22 ns, with the balance's reference at the 95th percentile in
  place of the 98th: mean insertion 2.942 ns, clock-pin slew at tt
  139.6 ps, clock power 32.21 mW, setup +0.412 ns, 93 balance buffers. The
  slack check failed on one hold path at ff, ``desc_in_data[70]`` to
  ``u_ingress.held_data[70]``, by 8 ps: that path starts at an input port,
  whose budget counts from the mean arrival, and ends on a register whose
  branch the balance delayed after the flow's hold repair. With the new
  hold stage (90 hold cells, 165 nets routed again) every slack passed,
  hold +0.076 ns. The own clock check then found the inputs of two channel
  line drivers (``clkinv_16``) at 0.736 and 0.751 ns of slew at ss, the
  second over the 0.75 ns limit, and the equivalence checker of ``make
  equivalence`` found no answer on the routed netlist in 600 s, against
  30 s once the 80 gate copies were merged back into their gates.
- m2 with ``clkinv_8`` channel line drivers (trial n2 at the tree stage:
  the worst channel-line input from 0.599 to 0.553 ns by the estimates):
  routed and balanced only; its latest sink came at 3.683 ns.
- m4, as m2 without the gate copies, which the tree stage showed to save
  nothing at 0.22 ns (mean 2.912 ns, against 2.913 ns with them, and 1,474
  tree cells against 1,537): the tree of release 1.2's third release run.
  Mean insertion 2.950 ns, clock power 30.94 mW, clock-pin slew at tt
  148.3 ps, setup +0.612 ns, hold +0.076 ns after the hold stage (210 hold
  cells, 336 nets routed again), 103 balance buffers. The own clock check
  read a worst tree pin of 0.713 ns at ss, none over 0.75 ns, and a
  ``clk_core`` skew of 0.572 ns. ``make equivalence`` proved the routed
  netlist equal to the RTL, and ``make check-route`` and
  ``check-route-fails`` passed.

4 Reading
=========

- An inverter drives the 0.3 to 0.45 pF of a trunk or spine in about half
  the time of a ``clkbuf_16``; with four inverters on every path the taps
  and gates keep the port's edge, and sign-off's equivalence check proves
  every register's clock source and edge.
- A second stage below the hub (i5) costs more than its lighter loads
  save.
- Taking out the tree builder's root behind each tap leaves free and gated
  registers with the same number of stages below the line (k8, m4).
- The slew aim sets the clock power and the tt clock-pin slew together:
  0.30 ns saved clock power but broke the 150 ps limit; 0.22 ns keeps it,
  with 1.7 ps to spare in m4.
- Gate copies save a level of leaves only at a high slew aim, and cost the
  own equivalence proof its answer.
- The balance to the 98th percentile raised the mean by 0.11 ns (k8 at
  0.30 ns, 2.919 to 3.025 ns by the flow's measure); at the 95th the
  goal holds.
- The release run's A0 layout is compared with m4's in the release
  record (run 58).
