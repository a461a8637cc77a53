.. ============================================================================
.. run31_rebuilt_layout.rst   Layout rebuilt for the first sign-off's misses
.. ============================================================================

=============================================
Runs 31 and 32: Layout Rebuilt After Run 30
=============================================

1 Cause
=======

The first whole sign-off run (run 30) failed on crossings, DRC, clock-pin
slew, port register skew, data slew and port buffers. The held register
request had already been registered in ``clk_cfg`` in the RTL, so the
layout was rebuilt from synthesis with the following changes.

- ``sky130_fd_sc_hd__and2_0`` is kept out of synthesis and layout. The eight
  npc.2 markers of run 30 lay at its left edge beside o21ai, a222oi and
  a21boi cells, not beside tie cells as first thought.
- Every port gets a buffer: ``buffer_ports`` takes 237 ports, and the test
  ports under case analysis and the scan outputs get one each by
  ``insert_buffer``.
- ``repair_design`` keeps a 20% slew margin before routing and runs again
  after the antenna repair, whose repeaters had left a 1.721 ns edge.
- The tree builder spends no skew on purpose and aims its leaves at
  0.22 ns of slew at the slow corner, against the 0.325 ns that it took
  from the constraints' 0.75 ns clock limit.

2 Run 31
========

The routed layout met setup (+0.421 ns) and hold (+0.083 ns) on the flow's
own extraction, with no router or antenna violation. A partial sign-off run
(``--only crossings,clocks,electrical,slack,antenna``) passed crossings, data
slew, clock-pin slew (147.9 ps at the typical corner), port register skew
and antennas, and showed three new misses.

::

    fail setup/func/ss_100C_1v60: -0.34558 ns (at least 0),
         u_enqueue.offset_link[3]$_DFFE_PP_/Q to u_enqueue.step_lag[8]$_DFF_P_/D
    fail hold/shift/ff_n40C_1v95: -0.019896 ns (at least 0),
         scan_in[0] to u_flow.port1_rdata[23]$_DFFE_PP_/SCD
    fail port_buffers: 3 ports meet logic with no buffer or pad between:
         scan_in[0], scan_in[1], scan_in[8]

The setup path ran through a 517 fF net that the repair after the antenna
cure had buffered with no timing repair after it, and sign-off's extraction
with the kit's maximum RC read it 0.77 ns slower than the flow. The flow held
``scan_en`` and the scan inputs by case analysis, so no shift path had hold
repair. Setup repair removed three of the buffers placed by hand.

3 Run 32
========

The flow now leaves ``scan_en`` and the scan inputs free and gives the scan
inputs the shift mode's early arrival (``read_flow_constraints`` in
``flow/setup.tcl``), the buffers placed by hand are kept by
``set_dont_touch``, and setup repair after global route and after the
antenna repair aims at 0.5 ns. A partial sign-off run
(``--only clocks,electrical,slack``) passed slack in all 45 items and every
electrical item, and failed only on clock-pin slew at the typical corner.

::

    fail slew/func/tt_025C_1v80: 152.11 ps (at most 150),
         u_wheel.g_link[7].u_scan.from_cursor[50]$_DFFE_PP1P_/CLK; 33 of 13031 pins over

The same leaf aim had given 147.9 ps on run 31's placement, so the figure
sits on the limit, and the leaves were aimed at 0.20 ns for run 33.

4 Figures
=========

The figures of the three layouts are given in the following table.

================================  ==============  ==============  ==============
Figure                            Run 30          Run 31          Run 32
================================  ==============  ==============  ==============
Routed setup, flow, ss            +0.547 ns       +0.421 ns       +0.937 ns
Routed hold, flow, ff             +0.109 ns       +0.083 ns       +0.082 ns
Sign-off setup, worst             +0.129 ns       -0.346 ns       +0.871 ns
Sign-off hold, worst              +0.047 ns       -0.020 ns       +0.077 ns
Data slew over 1.5 ns             3 pins          0               0
Ports without a buffer            172             3               0
Clock-pin slew at tt, worst       244.5 ps        147.9 ps        152.1 ps
Port register skew, worst         0.538 ns        0.330 ns        0.403 ns
Router violations                 0               0               0
================================  ==============  ==============  ==============

DRC, LVS and the other checks were not run on runs 31 and 32.
