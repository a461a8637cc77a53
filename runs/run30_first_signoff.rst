.. ============================================================================
.. run30_first_signoff.rst   First whole sign-off run of the routed layout
.. ============================================================================

==========================================
Run 30: First Whole Sign-off of the Layout
==========================================

1 Result
========

The routed layout of run 29 (clock trees, detailed route and fill, 91,392
synthesized and 99,383 placed cells at 40 links) was written by
``make final`` as a DEF and a merged GDS, and the whole sign-off command ran
on it in both modes, ``func`` and ``shift``, on 14 threads in about 33
minutes. It ran at commit 38a416d. The verdict was
SIGNOFF FAIL: 24 checks passed, five failed, mutants stood open and four
were not applicable.

::

    SIGNOFF FAIL yurt_dls (not signed off): 24 passed; failed: crossings,
    drc, clocks, electrical, record; open: mutants; not applicable: frozen,
    rebuilt, levels, faults

The main figures of the run are given in the following table.

============================  ==============  ======================
Figure                        Value           Limit
============================  ==============  ======================
Setup slack, worst corner     +0.129 ns       0 ns or more
Hold slack, worst corner      +0.047 ns       0 ns or more
Router violations             0               0
LVS                           pass            pass
Static IR drop                0.30%           3%
Power, workload               234.0 mW
Clock latency, clk_core       4.69 ns
Clock skew, all sinks         0.85 ns         0.25 ns (plan target)
Clock-pin slew at tt          244.5 ps        150 ps
Port register skew            0.538 ns        0.5 ns
Die aspect ratio              1.4005          1.39 to 1.41
``utilisation_pct``           67.2%           (counts the macros)
============================  ==============  ======================

2 Violations by Class
=====================

Every failed item is given in the following table with its cause as far as
it is known, and what follows.

=============  ====================================================  ===============================================
Class          Report lines                                          Cause and next step
=============  ====================================================  ===============================================
setup, hold    none: slack passed 45 of 45 items                     both modes and corners met
slew           ``slew/func/ss_100C_1v60: 3 pins over; worst          a buffer that the router's antenna repair
               antbuf23332/A 1.721 ns``; ``u_ingress.now[28]``       added after timing repair, and the hold buffer
               1.504 ns; the same in ``shift``                       before ``now[28]``; repair_design after the
                                                                     antenna cure
capacitance    none
port buffers   ``port_buffers: 172 ports meet logic with no          the flow buffers no port; put a buffer on
               buffer or pad between``                               every switching port
clock slew     ``slew/func/tt_025C_1v80: 244.52 ps (at most 150)``,  the tree's leaf buffers drive too many sinks
               12,746 of 12,986 clock pins over                      for the typical-corner limit; smaller clusters
port skew      ``port_skew/func/ss_100C_1v60/clk_core: 0.53825 ns``  ``u_desc_1`` capture registers clocked early;
               4 of 271 port registers over                          balance the capture registers to the tree
antenna        none: antenna passed
DRC            ``rule/npc.2``: 8 markers                             tie cells (conb_1) beside other cells; padding
                                                                     for conb_1 before each legalization
LVS            none: 12 of 12 items passed
IR             none: 0.30%
crossings      ``qualified/cfg_write: u_regs.access_addr[0] takes    fixed in the RTL after this run: the held
               cfg_addr with no select, enable or clock gate that    request is registered in clk_cfg first
               follows from a listed synchroniser``                  (commit "Register the held request ...")
equivalence    none: equiv and rtl passed
mutants        24 of 30 over all modules (26 needed)                 open, listed in ``signoff/pending``
record         ``runs/signoff.csv has no row for yurt_dls``          a run with ``--record`` once the layout is
                                                                     clean
=============  ====================================================  ===============================================

3 Not Checked
=============

Density was not checked by the DRC deck (its note), and the SRAMs are black
boxes in DRC and LVS. The SRAM timing and power rest on typical-only views
and are estimates. The project's own scripts for clock slew at every tree
pin, skew over all sinks with the macro clock pins, scan shift through every
chain and the four-state reset simulation are not written yet.
