.. ============================================================================
.. run52_gated_layouts.rst   First routed layouts of the gated RTL at sign-off
.. ============================================================================

===================================================
Run 52: First Routed Layouts of the Gated RTL
===================================================

1 Runs
======

Three trees of run 51 were routed and balanced by the flow from the gated
netlist (88,676 cells after synthesis, 212 clock gates) and read by
sign-off in the working copy, and a fourth was routed only.

- g2, lines over a whole side: the flow's balance, unchanged from release
  1.1, took four rounds and 346 buffers and ended at 1.39 ns of skew.
  Whole sign-off run of A0.
- e15, compact lines with spine buffers: the balance stage now resizes
  taps and gates that are early by less than a buffer's step (117 to 120
  resized a round) and took 176 buffers in four rounds, ending at 0.71 ns.
  Sign-off run of parasitics, slack, electrical, clocks, power and goals.
- e24, e15 with the channel lines cut into lines of about six at their
  loads, each fed by a buffer on the east trunk, and the balance's
  reference at the 98th percentile of the sinks: 124 buffers and 227
  resizes in three rounds. Sign-off run as for e15, and ``make
  clock-checks`` on its parasitics.
- e24 with lighter leaves and roots below the taps and gates
  (``clkbuf_2`` to ``clkbuf_8``, aim 0.25 ns), routed and balanced only:
  its last sink came at 4.22 ns against e24's 3.95 ns before balance, and
  balance took 326 buffers in four rounds to 0.68 ns. It was not carried
  on.

2 Results
=========

The sign-off figures are given in the following table, against release
1.1 (run 48).

==============================  ===========  ===========  ===========  ===========
Figure                          Run 48       g2           e15          e24
==============================  ===========  ===========  ===========  ===========
Power                           248.13 mW    154.49 mW    153.42 mW    153.78 mW
Clock network                   38.86 mW     33.14 mW     32.24 mW     32.43 mW
Sequential                      55.71 mW     31.29 mW     31.31 mW     31.33 mW
Combinational                   29.70 mW     20.38 mW     20.20 mW     20.34 mW
Macros (with 60 mW added)       123.86 mW    69.68 mW     69.68 mW     69.68 mW
Clock latency, ss               2.896 ns     3.711 ns     3.322 ns     3.340 ns
Clock skew (sign-off)           0.459 ns     1.329 ns     0.680 ns     0.582 ns
Setup slack                     +1.021 ns    +0.024 ns    +0.507 ns    +0.703 ns
Hold slack                      +0.077 ns    -0.051 ns    +0.052 ns    +0.076 ns
Clock-pin slew, tt              120.7 ps     120.1 ps     117.3 ps     119.6 ps
Balance buffers                 61           346          176          124
==============================  ===========  ===========  ===========  ===========

The macros' instance power fell from 63.86 to 9.68 mW and the sequential
power by 24.4 mW, so the block's power passes its goal of 223.0 mW by
70 mW. The clock network misses its 28.0 mW goal. In e15 the tree's
leaves take 19.25 mW and the tree builder's root buffers 5.75 mW of the
32.24 mW, the line drivers 3.26 mW, the balance buffers 1.36 mW and the
gates 0.97 mW.

g2 failed on slack and electrical: its lines over a whole side carried
0.5 pF and gave 1.55 ns of slew at three SRAM gates and a tap, and its
late tree left input ports 0.05 ns short of hold at ff. In e15 every
slack passed; electrical failed on one data net, where the flow's last
hold repair had put a ``clkbuf_1`` at the far end of a 620 um net (2.2 ns
of slew). The flow now repairs slew once more after that hold repair, and
e24 passed slack and electrical. Its own clock check read the following.

::

    ok    clock slew ss_100C_1v60 func: worst 0.693 ns at clock_hub_east_0/A (net clknet_hub_east_0_feed), 0 of 17188 pins over 0.75 ns
    FAIL  clock balance ss_100C_1v60 func: 124 buffers (at most 50)
    FAIL  clk_core skew ss_100C_1v60 func: 0.612 ns over 12967 sinks (24 SRAM clock pins), earliest 3.333 ns at u_wheel.g_link[7].u_scan.width_seen[4]$_DFF_PP0_/CLK, latest 3.944 ns at g_bucket_4.u_bucket_4.port1_rdata[7]$_DFF_P_/CLK (limit 0.25 ns)
    note  clk_core insertion ss_100C_1v60 func: latest 3.944 ns, mean 3.507 ns

3 Reading
=========

- The gates meet the power goal by themselves; the SRAM clock gates give
  about 54 mW of it, as run 50 predicted.
- The balance stage's reference, the latest sink, is set by a few late
  sinks, so that nearly every branch qualified for a step. It now uses
  the 98th percentile of the sinks.
- The clock latency is 0.3 to 0.7 ns over its goal, as the trials of
  run 51 foretold.
- After balance the bulk of e24's sinks lies within 0.36 ns; the late
  tail of 0.25 ns is the SRAM capture registers of the channel lines,
  which no weaker cell can bring earlier.
- e24 is the tree of release 1.2.
