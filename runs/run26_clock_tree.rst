.. ============================================================================
.. run26_clock_tree.rst   First clock trees and post-tree timing
.. ============================================================================

=====================================
Run 26: First Clock Trees
=====================================

1 Result
========

Run 26 builds the clock trees of ``clk_core`` and ``clk_cfg`` on run 25's
stitched placement (``make clock-tree``, not yet part of ``ci-flow``). The
constraints are read again with the tree built, so the port budgets count
from the mean clock arrival, and setup and hold are repaired with the slow
(ss, 1.60 V, 100 C) and fast (ff, 1.95 V, -40 C) Liberty loaded together.
Timing uses placement estimates of the wires, with no global route or
extraction. Setup and hold are met, but the skew of ``clk_core`` misses its
0.25 ns target and its insertion delay is about twice the budget's.

The tree figures from the tree builder are given in the following table.

==========================  ================  ================
Figure                      ``clk_core``      ``clk_cfg``
==========================  ================  ================
Sinks                       12,967            43
Clock buffers               468               7
Levels                      10 to 13          2
Latency (ns)                4.40 to 4.77      0.95
Skew at registers (ns)      0.372             0.006
Largest register slew (ns)  0.390             0.088
==========================  ================  ================

The builder warns of its own 0.37 ns under a 0.25 ns skew bound but does not
stop, and its lines stand in ``tools/log_excerpts.rst``. The SRAM clock pins
are sinks of the register tree; at the fast corner ``u_bucket_0``'s ``clk1``
is clocked 0.33 ns before its capture registers, and a clock gate of
``u_regs`` is reached 0.92 ns before the last register. No slew, capacitance
or fanout limit is broken, the clock paths' 0.75 ns included, but the slew
was not read at every pin of the tree by a script of the project.

2 Timing after the Tree
=======================

The worst slacks after repair are given in the following table. TNS is 0 ns
at both corners.

=================================  ==========  ==================================
Check                              Slack (ns)  Worst path
=================================  ==========  ==================================
Setup, ``clk_core``, slow          +0.746      to ``u_delay.weight_last[36]``
Recovery, slow                     +0.887      ``u_core_reset.stage2`` to the wheel
Hold, ``clk_core``, fast           +0.037      ``tod[30]`` to ``u_ingress.now[30]``
Removal, ``clk_cfg``, fast         +0.223      ``u_cfg_reset.stage2`` to ``cfg_rdata``
=================================  ==========  ==================================

Repair resized 11,818 cells, added 34 buffers for slew and capacitance, 813
for setup and 109 for hold, and removed 755. The stage took 20 s on eight
threads (tree 4 s, setup repair 10 s, hold repair 0.5 s).

The same stage on run 28's placement gave a ``clk_core`` latency of 3.57 to
4.05 ns, 0.474 ns of skew, setup slack +0.807 ns at the slow corner and hold
slack +0.035 ns at the fast corner, in 21 s.

3 Not Run
=========

The trees were not globally or detailed routed, and no parasitics were
extracted, so these slacks are estimates. The skew target, and the insertion
delay of 4.4 to 4.8 ns against about 2 ns in the budget of the
specification's section 8, are open. The hold figure includes the 40 ps
uncertainty of A0 only.
