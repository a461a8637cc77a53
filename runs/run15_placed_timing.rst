.. ============================================================================
.. run15_placed_timing.rst   Placed timing, congestion and stage times
.. ============================================================================

=============================================
Run 15: Placed Timing and the Continuous Flow
=============================================

1 Result
========

Run 15 is the flow as it stands, rebuilt from an empty build folder by
``make ci-flow`` on six threads in 3 minutes 50 seconds. The RTL is built with
``NUM_LINKS`` = 40, so five bucket macros stand and the slot of ``u_bucket_5``
is empty. The netlist has 91,404 cells after synthesis (12,986 registers).
Placement meets timing at the slow corner (ss, 1.60 V, 100 C) with scan flops,
clock gates, 5% derates on cells and nets, 10% on the SRAMs and 0.30 ns setup
uncertainty, under ideal clocks. The early sign-off gives SIGNOFF PARTIAL, the
floorplan check meets every target, and the stitched netlist is proved equal
to the RTL.

The stage times of ``make ci-flow`` are given in the following table.

=================  ========
Stage              Time (s)
=================  ========
synth              48
floorplan          4
scan               3
place              13
stitch             19
route              24
check-floorplan    10
early              88
equivalence        18
=================  ========

2 Placed Timing
===============

The worst slack of each path group at placement, and of the port paths that
the budgets set, is given in the following table. TNS is 0 ns.

==========================================  ==========
Group or path                               Slack (ns)
==========================================  ==========
clk_core, register to register              +1.441
clk_cfg                                     +8.948
asynchronous (reset recovery)               +2.499
crossings (set_max_delay 9.6 ns)            +6.531
``desc_in_*`` to first register             +3.86
``desc_in_ready`` to pin                    +1.44
``tod`` to its register                     +2.83
``rel_out_ready`` to its register           +1.63
last register to ``rel_out_data``           +1.63
SRAM read data to capture register          +1.76
hold, worst                                 +0.319
==========================================  ==========

The SRAM figure rests on the macros' typical-only views and is an estimate.
The worst register-to-register path lies in the sampler's interpolation:

::

    Startpoint: u_sampler.carry_fraction[2]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_sampler.weight_b[36]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                       0.000    0.000    0.000   clock clk_core (rise edge)
                                0.000    0.000   clock network delay (ideal)
                       0.000    0.000    0.000 ^ u_sampler.carry_fraction[2]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_4)
         9    0.040    0.200    0.824    0.824 ^ u_sampler.carry_fraction[2]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_4)
         3    0.014    0.138    0.206    1.030 v _084631_/Y (sky130_fd_sc_hd__nand2_2)
         5    0.024    0.489    0.251    1.281 ^ remap14825/Y (sky130_fd_sc_hd__o21ai_2)
        13    0.058    0.493    0.610    1.891 v _084711_/Y (sky130_fd_sc_hd__nand2_2)
         3    0.018    0.750    0.860    2.751 ^ remap17419/Y (sky130_fd_sc_hd__o221ai_1)
         1    0.002    0.067    0.439    3.190 ^ _084775_/X (sky130_fd_sc_hd__a21o_1)
         2    0.008    0.221    0.191    3.381 v _084776_/Y (sky130_fd_sc_hd__o21ai_1)
         1    0.003    0.169    0.205    3.586 ^ _084808_/Y (sky130_fd_sc_hd__o21ai_1)
         2    0.010    0.178    0.231    3.817 v _084809_/Y (sky130_fd_sc_hd__nand2_1)
         4    0.013    0.161    0.791    4.608 v _084849_/X (sky130_fd_sc_hd__maj3_2)
         4    0.011    0.177    0.231    4.839 ^ _084850_/Y (sky130_fd_sc_hd__nand2_1)
         3    0.010    0.196    0.247    5.086 v _084920_/Y (sky130_fd_sc_hd__nand2_1)
         1    0.003    0.151    0.215    5.301 ^ _084921_/Y (sky130_fd_sc_hd__nor2_1)
         1    0.006    0.124    0.185    5.486 v _134564_/Y (sky130_fd_sc_hd__nand2_1)
         3    0.015    0.148    0.197    5.683 ^ _134565_/Y (sky130_fd_sc_hd__nand2_2)
         1    0.004    0.114    0.171    5.854 v remap19916/Y (sky130_fd_sc_hd__a21boi_1)
         3    0.013    0.462    0.450    6.304 ^ remap19917/Y (sky130_fd_sc_hd__o21ai_1)
         1    0.008    0.273    0.403    6.708 v _134847_/Y (sky130_fd_sc_hd__nand3_1)
         1    0.006    0.146    0.242    6.950 ^ _134848_/Y (sky130_fd_sc_hd__nand3_1)
         1    0.003    0.206    0.240    7.190 ^ _134849_/Y (sky130_fd_sc_hd__xnor2_1)
         1    0.003    0.118    0.175    7.365 v _134850_/Y (sky130_fd_sc_hd__o21ai_1)
                       0.118    0.000    7.365 v u_sampler.weight_b[36]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_2)
                                         7.365   data arrival time
                       0.000    9.600    9.600   clock clk_core (rise edge)
                                0.000    9.600   clock network delay (ideal)
                               -0.300    9.300   clock uncertainty
                                0.000    9.300   clock reconvergence pessimism
                                         9.300 ^ u_sampler.weight_b[36]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                               -0.493    8.807   library setup time
                                         8.807   data required time
    ---------------------------------------------------------------------------------
                                         8.807   data required time
                                        -7.365   data arrival time
    ---------------------------------------------------------------------------------
                                         1.441   slack (MET)

3 Global Route
==============

The global route uses 56.1% of the routing resources on met1 to met4. After
the repair on its parasitics, WNS and TNS are 0 ns. Against the capacity left
after the layer adjustments, gcell edges are over by 7,422 tracks before the
repair and 4,603 after it; 1.6% of the die is above that capacity. The
overflowing edges lie as given in the following table.

================  ==========  ========
Region            Horizontal  Vertical
================  ==========  ========
Channels          457         810
Logic band        336         3,085
Over macros       53          222
================  ==========  ========

The channel figures come mostly from the 40 um gap between the bucket columns
at rows 4 and 5 (175% at x = 1394 um, y = 1021 um), which carries nets shared
by bucket macros of both columns, and from the west end of the channel between
rows 1 and 2. Finding R9 asks for no channel overflow, which is not yet met
against the adjusted capacity.

The placement (``placed_layout.png``) and the overflowing gcells
(``global_route_congestion.png``: yellow up to 110%, orange up to 130% and red
above, of the adjusted capacity; macros in blue) are made by ``make pictures``.

4 Not Run
=========

Clock tree synthesis, detailed routing and the whole sign-off run have not
been run, so there is no DRC count, no propagated-clock timing and no hold
figure at the fast corner. Utilization is 35.9% of the standard-cell region
before the tree, against the final target of 55%; the outline is still the
48-link one.
