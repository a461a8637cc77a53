.. ============================================================================
.. integration.rst   Yurt-DLS chip integration notes, A0 and B0
.. ============================================================================

==============================
Yurt-DLS Integration Notes
==============================

1 Block
=======

The chip holds two instances of ``yurt_dls``, one for each direction of the
emulated WAN, and each stands beside the buffer manager with its west edge
facing it. Both instances are the same hard block: one flat level in
sky130hd with 12 SRAM macros, closed at 104.17 MHz at ss, 1.60 V, 100 C.
Release 1.4 is built from the RTL as mended for the design review's
findings G1 to G4. Its A0 was laid out in run 73 from the same floorplan,
outline, macros and pins, with a ``clk_core`` tree rebuilt for the mended
netlist (specification, section 8.1), and its whole sign-off run ended
SIGNOFF OPEN on the die area, clock power and clock latency goals, which
stand in the block's pending list. Its B0, with the spare islands, and
its B1 on that B0 are run 72's, built on run 70's A0, and each ended
SIGNOFF OPEN on the die area alone; they were not built again on run 73's
A0, whose B0 spare stage stops on a placement check (run 73). No level is
signed off. The clock figures of run 73's A0 are given
in section 5.1. Every other figure below belongs to the routed A0
layout of release 1.2 (run 58) unless another run is named, and is not
measured again for 1.4. The block gates most of its clocks
(specification, section 2.4) and builds its ``clk_core`` tree around the
gates, with inverter stages above the taps (section 8.1). B0 differs from
A0 only as section 10 gives, and B1 from B0 as section 11 gives.

The main figures of the block are given in the following table.

==========================  ===================================================
Figure                      Value
==========================  ===================================================
Outline                     2,110.00 by 2,955.00 um, 6.235 mm2, aspect 1.40
Signal layers               met1 to met4, obstructed over the whole block
Supply                      one domain, ``VDD`` and ``VSS``, on met5 straps
Signal pins                 259, of which 156 on the west edge and 103 on the
                            north edge
Clocks                      ``clk_core`` 9.600 ns, ``clk_cfg`` 20.000 ns,
                            asynchronous
Power                       152.1 mW in the sustained workload at tt, 1.80 V,
                            of which 69.7 mW in the macros and 30.9 mW in
                            the clock network
Static IR drop              0.23% on each rail, 8% of the 3% budget
==========================  ===================================================

2 Outline and Orientation
=========================

2.1 Outline
-----------

The abstract is a rectangle of class ``BLOCK`` with its origin at the
south-west corner. met1 to met4 are obstructed over the whole outline, so
the chip routes nothing through the block below met5. met5 holds only the
block's ``VDD`` and ``VSS`` straps (section 4), which are pins, and is
otherwise free for the chip's own wires. Every signal pin carries the
antenna figures of the net behind it.

2.2 Orientation beside the buffer manager
-----------------------------------------

The west edge carries both data ports and the time bus in the buffer
manager's order from north to south (section 3.1). The instance east of the
buffer manager is placed unmirrored. The instance west of it is mirrored
about the vertical axis, which turns the pin edge east, towards the buffer
manager, and keeps the order from north to south. The abstract states no
``SYMMETRY``, so the chip's floorplan places the mirrored instance with its
orientation given explicitly.

The orientations are compared in the following table.

========================  ==============  ================  ====================  ====================================
Orientation (DEF)         Pin edge        West pin order    North edge pins       Use
========================  ==============  ================  ====================  ====================================
R0 (``N``)                west            kept              north, west to east   instance east of the buffer manager
MY (``FN``)               east            kept              north, east to west   instance west of the buffer manager
MX (``FS``)               west            reversed          south                 not used
R180 (``S``)              east            reversed          south                 not used
R90, R270, MXR90, MYR90   north or south  lost              west or east          not used, the straps turn vertical
========================  ==============  ================  ====================  ====================================

In block coordinates the west pins lie on met3 tracks at y = 0.34 + 0.68 k
um and the north pins on met2 tracks at x = 0.23 + 0.46 k um. With the
chip's tracks on the same grid, an R0 instance keeps its pins on track when
its origin has x a multiple of 0.46 um and y a multiple of 0.68 um. An MY
instance needs the same y and x = 0.02 + 0.46 m um, because a north pin
at x_b in the block lands at X0 + 2,110 - x_b in the chip, where X0 is the
instance's x.

3 Pin Map
=========

Pins are placed on the edge, with each shape reaching the outline. The west
pins are 0.80 by 0.30 um on met3 at x = 0, and the north pins 0.14 by
0.49 um on met2 at y = 2,955. The pitch is 4.0 um on the west edge and
5.0 um on the north edge on average, and alternates between two track
multiples (3.40 and 4.08 um west, 4.60 and 5.06 um north), because the
pins are snapped to the routing tracks.

3.1 West edge
-------------

The west pins are listed from north to south in the following table, with
the y of their centres. Within a bus the most significant bit is northmost.

==================  =====  ======  ==========  ==========  ===================
Pins                Bits   Dir     y first     y last      Order
==================  =====  ======  ==========  ==========  ===================
``desc_in_valid``   1      in      2,611.54
``desc_in_ready``   1      out     2,607.46
``desc_in_data``    80     in      2,603.38    2,287.86    bit 79 to bit 0
``rel_out_valid``   1      out     1,783.30
``rel_out_ready``   1      in      1,779.22
``rel_out_data``    40     out     1,775.82    1,619.42    bit 39 to bit 0
``tod``             32     in      1,579.30    1,455.54    bit 31 to bit 0
==================  =====  ======  ==========  ==========  ===================

The descriptor port is centred on the channel below the first macro row and
the release port on the third macro row, beside the units that use them.
The time bus starts about 40 um below the release port.

3.2 North edge
--------------

The north pins are listed from west to east in the following table, with
the x of their centres in the R0 orientation. In the MY orientation the same
list runs from east to west.

==================  =====  ======  ==========  ==========  ===================
Pins                Bits   Dir     x first     x last      Order
==================  =====  ======  ==========  ==========  ===================
``cfg_req``         1      in      49.45
``cfg_write``       1      in      54.51
``cfg_addr``        12     in      59.57       114.31      bit 11 to bit 0
``cfg_wdata``       32     in      119.37      274.39      bit 31 to bit 0
``cfg_ack``         1      out     279.45
``cfg_rdata``       32     out     284.51      439.53      bit 31 to bit 0
``clk_cfg``         1      in      444.59
``rst_cfg_n``       1      in      449.65
``clk_core``        1      in      454.71
``rst_core_n``      1      in      459.31
``test_mode``       1      in      464.37
``scan_en``         1      in      469.43
``scan_in``         9      in      474.49      514.51      bit 0 to bit 8
``scan_out``        9      out     519.57      559.59      bit 0 to bit 8
==================  =====  ======  ==========  ==========  ===================

The north pins stand over the logic band, which holds the register block
and the clock and reset entry. The east and south edges have no pins.

4 Power
=======

4.1 Straps
----------

The block has one supply domain. The SRAM supplies (``vccd1``, ``vssd1``)
are joined to ``VDD`` and ``VSS`` inside the block. The power grid has met1
rails, vertical met4 straps at a pitch of 27.14 um, and horizontal met5
straps across the whole block. Only the met5 straps are pins, and the
chip's met5 straps must meet them. The straps of the two nets alternate
13.6 um apart.

The met5 straps are given in the following table, in block coordinates.

=======  ======  =======  =======  ===========  ==============================  =====================
Net      Layer   Straps   Width    Pitch        Centres (y)                     Extent (x)
=======  ======  =======  =======  ===========  ==============================  =====================
``VDD``  met5    107      1.60 um  27.20 um     38.08 + 27.20 k, to 2,921.28    10.12 to 2,100.70 um
``VSS``  met5    108      1.60 um  27.20 um     24.48 + 27.20 k, to 2,934.88    10.12 to 2,099.90 um
=======  ======  =======  =======  ===========  ==============================  =====================

The chip's met5 grid has the same pitch and width over each instance and
feeds every strap at both its west and its east end. In the MY
orientation the ends change sides and the centres keep their y.

4.2 Static IR drop
------------------

The static drop was computed by sign-off at the power of the sustained
workload (152.1 mW at tt, 1.80 V, with 5 mW in each SRAM macro as the
specification sets in section 8), with ideal supplies at both ends of
every met5 strap. The feed points stand 1 um inside each end, 214 for
``VDD`` and 216 for ``VSS``, and are written by the flow from the
floorplan's straps.

The drop of each rail is given in the following table.

=======  =========  =========  ===================  ==================================
Rail     Drop       Share      Of the 3% budget     Worst place
=======  =========  =========  ===================  ==================================
``VDD``  4.05 mV    0.23%      8%                   ``u_link`` macro, (848.93, 2,219.71)
``VSS``  4.00 mV    0.22%      7%                   ``u_link`` macro, (848.93, 2,219.71)
=======  =========  =========  ===================  ==================================

The block and chip drops add, so the chip's grid may drop at most 2.70%
(48.6 mV at 1.80 V) on each rail from its supply to the strap ends of each
instance. The block draws about 85 mA on each rail in the workload.

5 Clocks
========

5.1 Insertion delay
-------------------

Each clock enters on the north edge and reaches its sinks through its own
tree. ``clk_core`` has 12,999 sinks in release 1.4 (12,967 in 1.2), which
are the register clock pins and the 24 clock pins of the 12 SRAM macros; in
1.2 8,636 of the registers and 23
of the SRAM pins stand behind the block's 212 clock gates (section 5.3).
``clk_cfg`` has 88 register clock pins. No clock is generated or divided
inside the block.

The insertion delay from the clock pin to the sinks at each corner is given
in the following table. The figures are late arrivals, with the 5% late
derate, timed with sign-off's own parasitics of the A0 layout of release
1.4 (run 73; maximum RC at ss, nominal at tt, minimum at ff), which the
SPEF views carry (``make clock-checks``). Both modes give the same
figures, because the shift mode opens every gate and changes no cell on a
clock path.

==============  ==========  ========  ==========  ==========  ==========  ==========
Corner          Clock       RC        Sinks       Mean (ns)   Earliest    Latest
==============  ==========  ========  ==========  ==========  ==========  ==========
ss_100C_1v60    clk_core    max       12,999      3.200       2.998       3.502
ss_100C_1v60    clk_cfg     max       88          0.897       0.892       0.899
tt_025C_1v80    clk_core    nom       12,999      1.799       1.693       2.013
tt_025C_1v80    clk_cfg     nom       88          0.509       0.505       0.510
ff_n40C_1v95    clk_core    min       12,999      1.219       1.142       1.371
ff_n40C_1v95    clk_cfg     min       88          0.345       0.342       0.346
==============  ==========  ========  ==========  ==========  ==========  ==========

Sign-off gives the mean ``clk_core`` arrival without derate as 3.048 ns at
ss, 1.713 ns at tt and 1.161 ns at ff (run 73), against 2.950, 1.666 and
1.133 ns in release 1.2 (run 58). The chip's tree thus absorbs 1.89 ns
between the corners on each port path, where it absorbed 1.82 ns in 1.2.
The figures include the ``buf_2`` that the constraints place at each input
as the chip's driver. The chip's own driver replaces it.

The ``clk_core`` sinks spread over 0.504 ns at ss, 0.320 ns at tt and
0.229 ns at ff in release 1.4 (0.572, 0.373 and 0.273 ns in 1.2), against
the 0.25 ns target at ss, which stands in the block's pending list. The
earliest sink at ss is a register of the scrub address, and the latest
are read capture registers of the profile macro in the channels.

5.2 Extraction
--------------

Every routed layout of the flow is extracted with sign-off's extractor,
the kit's rules and the kit's cut resistances, and the flow's slow SPEF of
the final A0 layout equals sign-off's ss SPEF but for its header (run 48).
In release 1.2 the route check's worst setup slack on the flow's
extraction of the final layout, +0.575 ns, is 37 ps under sign-off's
+0.612 ns (runs 57 and 58). Release 1.0 extracted with the
platform's rules, which read the wire resistance 27% to 28% low and via3
about twelve times low (run 44). The SPEF views are sign-off's, so the
chip's timing of the block agrees with the block's sign-off.

5.3 Clock gating
----------------

The block gates its own clocks with 212 latch-based gates
(``sdlclkp_4``), whose enables are decoded from ``clk_core`` registers
(specification, section 2.4). Their test enable is ``scan_en``: while
``scan_en`` is high every gate is open, so a shift clocks every register
and SRAM pin, and in capture each gate follows its enable. The gates'
setup and hold are timed by sign-off as clock-gating checks in both
modes at every corner. The chip needs no constraint of its own for them.

6 Port Budgets
==============

Every input and output delay is taken from the clock edge at the register
nearest the mean arrival of the block's registers (the SRAM clock pins left
out), so a budget holds at the boundary once the chip's tree brings its own
launching and capturing registers to that arrival. The chip's tree
therefore reaches each clock pin of the block earlier than its other sinks
by the mean insertion delay of section 5. Each input is driven by a ``sky130_fd_sc_hd__buf_2`` and each
output loaded with 20 fF in every mode. The minimum delays are zero, so
the chip may change an input at the clock edge, and the block changes no
output before it.

The functional budgets are given in the following table. The inside budget
is the period less the outside delay (specification, section 8). The slack
is the worst of the group, measured on the A0 layout of run 58 with
sign-off's parasitics, setup at ss and hold at ff (``make port-slacks``,
run in the working copy on the same DEF, run 57).

========================================================  ==========  ========  ========  =======  =========  =========
Ports                                                     Clock       Input     Output    Inside   Setup      Hold
                                                                      max (ns)  max (ns)  (ns)     slack      slack
========================================================  ==========  ========  ========  =======  =========  =========
``desc_in_valid``, ``desc_in_data``                       clk_core    3.9                 5.7      2.949      0.161
``desc_in_ready``                                         clk_core              3.9       5.7      2.262      0.906
``rel_out_ready``                                         clk_core    4.3                 5.3      1.011      0.298
``rel_out_valid``, ``rel_out_data``                       clk_core              4.3       5.3      0.849      0.517
``tod``                                                   clk_core    4.8                 4.8      2.216      0.156
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``   clk_cfg     9.0                 11.0     8.468      0.076
``cfg_ack``, ``cfg_rdata``                                clk_cfg               9.0       11.0     8.852      0.316
========================================================  ==========  ========  ========  =======  =========  =========

The resets are asynchronous. Their paths from the port are bounded by
9.6 ns, without a hold check, and had 8.981 ns of slack at ss (run 58), at
the gate that joins ``rst_core_n`` to its synchronizer's output. ``test_mode``, ``scan_en`` and ``scan_in`` are held low in
functional mode and carry no functional path. The budgets of the shift
mode are in section 9.

7 Resets
========

Each clock domain has an active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its own domain. No order
between the two resets is required. Either may be asserted alone, or both
together, and released in either order (specification, section 2.2, gives
what each clears). Both clocks must run while either reset is asserted,
because the minimum lengths count edges of the clocks and cover the
handshake between the domains. At power-up both resets are asserted
together for at least 80 ns with both clocks running. Outside a reset
either clock may stop. The block goes on when it runs again, and a register
access completes once both clocks run.

The minimum lengths and the first transfers after release are given in the
following table.

================  ===============================  ===========================================
Reset             Minimum assertion                After release
================  ===============================  ===========================================
``rst_core_n``    8 ``clk_core`` cycles (76.8 ns)  a descriptor may be offered in the first
                                                   ``clk_core`` cycle, and ``desc_in_ready``
                                                   rises as the Yurt-DLS Interface, section 1,
                                                   gives
``rst_cfg_n``     4 ``clk_cfg`` cycles (80 ns),    a request may be raised in the first
                  with ``cfg_req`` held low        ``clk_cfg`` cycle, and ``cfg_ack`` rises at
                                                   the tenth edge at the earliest
================  ===============================  ===========================================

A core reset alone loses every descriptor held in the block, and a register
access in flight is made again after it. A register-port reset alone leaves
traffic undisturbed. In test mode the synchronizers are bypassed and the
reset ports drive the registers directly, so both resets are held inactive
(high) while the chains shift.

8 Register Port
===============

The register port is a four-phase handshake on ``clk_cfg`` (Yurt-DLS
Interface, section 5). Its ports are synchronous to ``clk_cfg`` at the
boundary, and the crossing into ``clk_core`` is inside the block.

The steps of one access are given in the following table.

======  ==========  ==============================================================
Step    Side        Action
======  ==========  ==============================================================
1       chip        sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
                    ``cfg_req``, and holds all four until ``cfg_ack`` has risen
2       block       makes the access and raises ``cfg_ack``, and for a read
                    holds ``cfg_rdata`` valid while ``cfg_ack`` is high
3       chip        drops ``cfg_req``
4       block       drops ``cfg_ack``, after which the next request may be
                    raised
======  ==========  ==============================================================

``cfg_ack`` rises at most five ``clk_cfg`` edges after the first edge that
samples ``cfg_req`` high, and at most seven for a word of the link memory
during traffic. Each synchronizer that resolves late adds one edge.
``cfg_ack`` never rises while either domain is in reset.

9 Scan
======

9.1 Chains
----------

Every register is a muxed-D scan flop, in nine chains stitched by placement.
No chain crosses a clock domain, and no chain inverts its data. Each scan
output passes an AND gate with ``scan_en``, so it is low in functional mode.

The chains are given in the following table, counted on the run-53 layout.

========  ==========  ==========  ===============  ================
Chain     Clock       Flops       Input            Output
========  ==========  ==========  ===============  ================
0         clk_core    1,617       ``scan_in[0]``   ``scan_out[0]``
1 to 7    clk_core    1,618 each  ``scan_in[n]``   ``scan_out[n]``
8         clk_cfg     88          ``scan_in[8]``   ``scan_out[8]``
========  ==========  ==========  ===============  ================

The 13,031 flops are every register of the block (12,943 on ``clk_core``
and 88 on ``clk_cfg``). A shift of chain n is complete after its length in
cycles of its clock, so 1,618 ``clk_core`` cycles load the longest chain.

9.2 Shift constraints
---------------------

The shift mode is signed off with the constraints in the following table.

=============================  ================================================
Item                           Value
=============================  ================================================
Shift clocks                   ``clk_core`` and ``clk_cfg`` at 40 ns (25 MHz),
                               asynchronous to each other
``test_mode``, ``scan_en``     1, static during the shift
Resets                         held high, bounded by 9.6 ns from the port
Input delay, every data input  0 to 10 ns from the mean arrival of its clock
Output delay, every output     0 to 10 ns from the mean arrival of its clock
Clock of ``scan_in[0..7]``     ``clk_core``
Clock of ``scan_in[8]``        ``clk_cfg``
=============================  ================================================

On the run-58 layout with sign-off's parasitics, the scan inputs had at
least 25.666 ns of setup slack at ss and 0.183 ns of hold slack at ff, and
the scan outputs 24.055 ns and 0.470 ns (``make port-slacks``, run 57).

10 Revision B0
==============

10.1 Changes
------------

B0 is an ECO on the routed A0 layout, which meets a tighter hold
uncertainty and data slew limit (specification, section 9). It keeps the
RTL, the clock tree, the macros, the pins with their order and the outline
of A0, so sections 2, 3, 4.1, 7 and 8 and the chains of section 9.1 hold
for both revisions.

The differences are given in the following table.

===============================  =========================  ==============================
Item                             A0                         B0
===============================  =========================  ==============================
Hold uncertainty, both modes     40 ps                      60 ps
Max transition, data nets        1.5 ns                     1.0 ns
Max transition, clock nets       0.75 ns                    0.75 ns
Input and output delays          section 6                  unchanged
Cells                            the flow from the RTL      A0 with cells added or resized
                                                            for slew and hold, at most
                                                            3,070 cells moved
Hold buffers, limit                                         under 2% of the cell area
Timing models, library names     ``yurt_dls_a0_CORNER``     ``yurt_dls_b0_CORNER``
===============================  =========================  ==============================

Added cells change the netlist, the parasitics, the timing models and the
GDS, and can change the antenna figures of a pin, so every view of B0 is
its own. The measured figures of sections 4.2, 5, 6 and 9.2 are A0's, and
B0's come with its sign-off.

10.2 Views
----------

Each revision has one folder of views, built by ``make views`` for A0
(``build/views/a0``, from the A0 database after the hold stage) and by ``make
views-b0`` for B0 (``build/views/b0``, from the B0 ECO database). The file
names are the same in both folders, so the folder and the Liberty library
name tell the revision. Each folder ends with ``check_views.txt`` once its
views agree with each other.

The views are listed in the following table.

============================  ==============================================================
File                          Content
============================  ==============================================================
``yurt_dls.gds``              layout with the kit's cell and SRAM layouts, every pin shape on
                              datatypes 16 and 20
``yurt_dls.lef``              abstract of section 2.1
``yurt_dls.v``                netlist without supply pins
``yurt_dls_power.v``          netlist with ``VDD`` and ``VSS``
``yurt_dls_RC.spef``          sign-off's parasitics of the kit's RC rules, RC being ``min``,
                              ``nom`` or ``max``
``yurt_dls_MODE.sdc``         the constraints of mode MODE (``func`` or ``shift``) alone, with
                              literal values and reference pins
``yurt_dls_MODE_model.sdc``   the same without the input drivers
``yurt_dls_CORNER.lib``       timing model of the functional mode at CORNER
                              (``ss_100C_1v60`` with maximum RC, ``tt_025C_1v80`` with nominal,
                              ``ff_n40C_1v95`` with minimum)
============================  ==============================================================

11 Stepping B1
==============

11.1 Changes
------------

B1 is a metal-only stepping of B0 that adds the store-full flag and the
stepping code (specification, sections 6.5 and 9.6). Release 1.4's B1 is
built on that release's B0 and the mended RTL (run 72).
Release 1.3's B1 was signed off in run 67 from commit 9c7f1d8 (SIGNOFF
OPEN on the die area alone). Its cells, their places, the fill, the pins,
the outline, met4, via3, via4 and met5 equal B0's, so only the masks from
mcon, with its li1 pads on the cell pins, to met3 are new. It keeps B0's
constraints, and sections 2, 3, 4.1, 7 and 8 hold for it as for B0.

The differences seen by the chip are given in the following table.

===============================  =========================  ==============================
Item                             A0 and B0                  B1
===============================  =========================  ==============================
``ID``                           0x444C0028                 0x444CB128
``STATUS[1]``                    reads 0                    store-full flag, write 1 to
                                                            clear
Scan chain 1                     1,618 flops                1,619 flops, the flag before
                                                            ``read_data[1]``
Other chains                     as section 9.1             unchanged
Timing models, library names     ``yurt_dls_b0_CORNER``     ``yurt_dls_b1_CORNER``
===============================  =========================  ==============================

11.2 Views
----------

``make views-b1`` builds B1's views in ``build/views/b1``, with the file
names of section 10.2, from the B1 database and sign-off's parasitics of
B1. ``make b1`` writes the routed DEF, the netlist and the GDS in
``build/b1``, and ``build/b1/b1_chains.txt`` gives the chain lengths that a
scan test of B1 needs.

11.3 Spares Left
----------------

Release 1.4's B0 carries 135 islands of spare cells for later
metal-only changes (specification, section 9.5), and its B1 uses 46 cells
and the flag's flop of 11 islands near the register block and the
ingress, 24 of them as repeaters (run 72, drawn in ``runs/b1_spares.png``
by ``make pictures-b1``). The spares left are given in the following
table by region, the band being the logic west of the macros, for
release 1.3's B0 and B1 (132 islands, 42 cells of 9 islands used); the
table was not counted again for release 1.4.

==============  =======  =====  =====  =====  =====  =====  =====  =====  =====  ========
Region          Islands  inv_2  nand2  nor2   a21oi  o21ai  xor2   mux2   buf_4  sdfrtp_1
==============  =======  =====  =====  =====  =====  =====  =====  =====  =====  ========
Band            98       282    191    190    96     95     98     98     183    97
Channels        32       96     64     64     32     32     32     32     64     32
South-east      2        6      4      4      2      2      2      2      4      2
Total           132      384    259    258    130    129    132    132    251    131
==============  =======  =====  =====  =====  =====  =====  =====  =====  =====  ========

Every input of an unused spare is tied to its island's ``conb_1`` low
output, the flip-flops are held in reset with their clocks tied, and the
outputs are open. A spare is used by moving its pins from the tie net to
the new nets. In release 1.3, the nine islands that B1 used are partly
spent: 070 and 077
gave 8 spares each, 081 gave 7, 075 gave 6, 072 and 085 gave 4, 122 gave
3, and 074 and 093 gave 1.

12 Not Checked and Open
=======================

The following points are not covered by the figures above, or stand open.

- The SRAMs have typical views only, so every figure on a path through a
  macro, the clock arrival at its clock pins included, is an estimate. In
  DRC and LVS the macros are black boxes. Their power is the kit's
  Liberty energy per clock edge, which the gates now take on 3% to 47% of
  the cycles, plus the 5 mW a macro that sign-off adds: an estimate too.
- The ``clk_core`` sinks spread over 0.504 ns at ss against the 0.25 ns
  target, and the tree's worst pin, the input of a channel line driver,
  has 0.648 ns of slew at ss, under the 0.75 ns limit and over the
  0.50 ns aim (section 5.1; run 73). The spread and the aim stand open in
  the block's pending list, as do the mean ``clk_core`` arrival of
  3.048 ns at ss against the 3.0 ns goal and the clock power of 31.31 mW
  against 28.0 mW. The layout tool's own extractor still reads the long
  clock nets with about half of sign-off's coupling, so the flow does not
  use it after routing (section 5.2); why it does was not traced.
- Only the shift mode is timed for test. Capture with ``scan_en`` low in
  test mode, and the timing of ``scan_en`` and ``test_mode`` changes, are
  not.
- No figure of B0 is given here. Its clock, port and IR figures come from
  its own views and sign-off.
- The block's grid was judged with ideal supplies at the strap ends. The
  chip's grid up to those ends, and current density, are the chip's to
  check.
