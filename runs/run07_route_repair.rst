.. ============================================================================
.. run07_route_repair.rst   Route capacity, route repair and scan outputs
.. ============================================================================

==================================================
Runs 07 to 10: Route Repair and the Early Sign-off
==================================================

1 Route Capacity
================

Runs 01 to 05 reported overflow against capacities that the router had
widened as a last resort (closer tracks on the upper layers), so their
figures do not compare with later ones. From run 07 the global route keeps
to the real tracks. Its overflow is then counted against the capacity left
after the layer adjustments (45% on met1, 35% on met2, 10% on met3 and met4),
and the router reported for runs 06 to 10 that every gcell edge over that
capacity still has free tracks (its message stands in
``tools/log_excerpts.rst``).

2 Repair on the Global Routes
=============================

Run 07 met timing at placement but the global routes' parasitics gave
WNS -3.714 ns. The worst path ran inside one link tile, from
``g_link[37].u_scan.lag[6]`` through a ``nor4_1`` that drove 0.086 pF with a
5.65 ns slew. Placement had estimated that net shorter than its route. Run 08
added a repair of design rules and setup on the global routes' parasitics,
followed by an incremental global route, which took WNS to -0.956 ns.

3 Scan Outputs in Functional Mode
=================================

The first early sign-off (run 09) failed twice on the scan ports in
functional mode: the scan inputs had no input delay, and a delay on the scan
outputs has no budget in the locked limits, which give scan ports budgets in
shift mode only.

::

    FAIL  constrained  fail input_delay/func: 9 inputs have no set_input_delay: scan_in[0] ...
    FAIL  sdc          fail output_delay/func: scan_out[0] ... no [[timing.port]] gives output_ns

The functional SDC now holds the scan inputs low by case analysis, as it holds
``scan_en``. The stitch drives each scan output through an AND gate with
``scan_en``, so the outputs stay low in functional mode, as the RTL ties them,
and carry no functional path. A false path to the scan outputs was tried
first and failed the early check, because without an output delay it matched
no path. Run 10 passed the early sign-off as SIGNOFF PARTIAL.

4 Figures
=========

The figures of the four runs are given in the following table.

=============================  ========  ========  ========  ========
Figure                         Run 07    Run 08    Run 09    Run 10
=============================  ========  ========  ========  ========
Placed WNS (ns)                0.000     0.000     0.000     0.000
WNS after global route (ns)    -3.714    -0.956    -0.795    0.000
TNS after global route (ns)    -899.7    -53.6     -129.1    0.000
Overflow vs adjusted (tracks)  31,984    31,984    25,979    28,685
Early sign-off                 not run   not run   FAIL      PARTIAL
=============================  ========  ========  ========  ========

The slack after the global route moves by up to 0.8 ns between runs of the
same netlist, so the route stage is not yet a stable measure of timing.
Detailed routing has not been run, so no DRC count exists.
