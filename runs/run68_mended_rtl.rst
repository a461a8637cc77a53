.. ============================================================================
.. run68_mended_rtl.rst   First layout of the mended RTL
.. ============================================================================

======================================
Run 68: First Layout of the Mended RTL
======================================

1 Cause
=======

Four faults were mended in the RTL (design review, findings G1 to G4). The
new ``one_link`` testbench run failed on release 1.3's RTL at 19.38 Mpps
on one link at s = 4 and 24.95 Mpps at s = 5, and with descriptors of a
late pair leaving after the next bucket's list. On the mended RTL all
twelve runs passed. This run took the mended RTL through A0's flow to
judge its timing before any sign-off.

2 Result
========

``make ci-flow`` at 8 threads in the working copy reached detailed
routing with no router violation. Setup was met after the tree (+0.280 ns)
but missed after routing, as given in the following lines of
``build/flow/detail_route/detail_route.log``.

::

    stage routed
    worst slack max -0.757
    tns max -9.572
    worst slack min 0.092

The failing paths are given in the following table.

====================================  =============================================  ==========
Start                                 End                                            Slack (ns)
====================================  =============================================  ==========
``u_enqueue.bucket_lag[10]``          ``g_link[35].u_scan.u_cursor_gate`` enable     -0.757
``u_enqueue.place_slot[0]``           ``g_link[27].u_scan.lookup_hit``               -0.684
``u_enqueue.place_slot[5]``           ``g_link[9].u_scan.due``                       -0.655
``u_enqueue.phase[1]``                ``g_link[7].u_scan.due``                       -0.610
``g_link[11].u_scan.due``             ``u_pick.after_last[29]``                      -0.372
====================================  =============================================  ==========

3 Diagnosis and Fix
===================

The cursor's hold in the cycle of a decision was computed from the offset
adder, and then crossed the die to every tile's cursor clock gate, whose
enable has the gate's setup time. The hold needs an offset of at most one,
which needs a distance of at most one bucket, so it now comes from a flop
loaded one cycle ahead.

The due search decoded the in-flight slot in each of the 40 tiles, which
loaded ``place_slot`` with 40 decoders and put the decode, the link's select
and an OR ahead of the search. The enqueue now loads the one-hot slot
register, which the tiles already receive for the occupancy set, at the
decision, and a register of one flag per link marks the placement in
flight. The search then ORs two flops' words.

The pick's path from a tile's due flag had slack before. It ran through
unit-size gates at slews above 0.6 ns, which the repair had left while the
worse paths above stood, and was left to the next run.

The run was stopped after routing. The next layout is run 69.
