.. ============================================================================
.. run00_first_synthesis.rst   First synthesis of the full RTL
.. ============================================================================

=================================
Run 00: First Synthesis of the RTL
=================================

1 Result
========

The first synthesis of the whole RTL (``NUM_LINKS`` = 48) at the slow corner
gave 130,609 cells, 14,937 of them registers, and 1,098,940 um2 of standard
cells. It ran for 2 minutes 2 seconds on six threads. Synthesis built for
speed and estimated a period of 6.33 ns under the 9.60 ns clock. The tool's
own summary line stands in ``tools/log_excerpts.rst``.

The plan's estimate was about 85,000 cells, so the design came out 54% larger.
It stays within the locked ceiling of 170,000 cells.

2 Cells by Unit
===============

The netlist is flat, so only registers keep the name of their unit;
combinational cells carry generated names and are counted at the top. The
registers of each unit are given in the following table.

=====================  =========
Unit                   Registers
=====================  =========
``u_wheel``            8,832
``u_regs``             2,080
``u_order``            1,120
``u_sampler``          680
``u_enqueue``          629
``u_delay``            480
``u_release``          279
``u_ingress``          210
``u_pick``             180
SRAM wrappers          443
Reset synchronizers    4
Total                  14,937
=====================  =========

A synthesis of ``dls_wheel`` alone, made earlier to size the wheel, gave
81,258 cells (8,832 registers, 184 for each link tile) against the plan's
52,000. It is the main cause of the excess.

3 Goal
======

The same RTL was also built with the balanced goal at high effort. The
figures of both builds are given in the following table.

==============  ===========  ===========  ==============================
Goal            Cells        Registers    Period by the estimate (ns)
==============  ===========  ===========  ==============================
speed           130,609      14,937       6.33
balanced        122,954      15,275       9.59 (met by 0.007 ns)
==============  ===========  ===========  ==============================

The speed build stands: for 6% more cells it leaves 3.3 ns of the period for
the wires of a 2.9 mm tall die, which the balanced build does not. Adders are
built as the clock asks, not as ripple chains.

4 Later Builds
==============

The RTL changed while the layout runs went on, and the cell count followed it:
134,253 (run 01), 118,271 (run 02), 121,953 (run 03), 98,488 cells
(runs 04 to 10, 14,779 registers) and, with ``NUM_LINKS`` = 40, 91,404 cells
(runs 11 to 15, 12,986 registers). ``runs.csv`` gives the count of each run.
