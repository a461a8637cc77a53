.. ============================================================================
.. design_review.rst   Yurt-DLS review findings and their cover
.. ============================================================================

=========================
Yurt-DLS Design Review
=========================

1 Findings on the Plan
======================

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across corners, the clock and power plans, and the
design's own hazards. The findings and their fixes are given in the
following table. Each fix is in the specification. The last column names
the testbench run, assertion or layout run that covers the finding; the
runs are listed in the testbench's run table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A ``u_next`` word is written whole, so appending a jumbo frame B after
       frame A overwrote A's length bit 13 and horizon flag.
     - high
     - A ``u_next`` word holds the successor's index and the successor's two
       attribute bits; the head's bits stay in the bucket entry.
     - bench run horizon (jumbo and clamped descriptors in one bucket); fault patch r1
   * - R2
     - The pick's registered due flag granted a bucket again after the
       engine had taken it, so its descriptors left twice.
     - high
     - The pick masks a granted link until the occupancy bit has cleared,
       and the engine drops a grant whose bit is already clear.
     - bench run order (three descriptors in one bucket), exactly-once check in every run, assertions in the pick and the release engine; fault patch r2
   * - R3
     - An old or never-written flow entry compared as ahead and raised
       release times.
     - high
     - A valid flop for each entry, cleared by reset and by a scrub that
       visits every entry within 20 us.
     - bench runs reset_core and reset_min (flow valid flops cleared by reset, random start); fault patch r3; ``make scrub-sim`` (tod past 2^31 ns after an entry is written, 526 s) with fault patch r3_scrub_never_clears
   * - R4
     - A lagging cursor shortened the horizon, and a 6-bit lag wrapped, so
       new descriptors were due at once.
     - high
     - The lag is exact and saturated at 64 for the due test; a clamp is
       counted only for d above 63; a descriptor whose offset passes 63
       only because of the lag waits at ingress.
     - bench run horizon (lagging cursor, long back-pressure with 16 ns buckets); fault patch r4
   * - R5
     - A delay sum above 2^31 ns compared as late and left at once.
     - medium
     - The delay saturates; the value is 3 x 2^29 ns (case C5 below).
     - bench run horizon (largest base delay and sample); fault patch r5
   * - R6
     - A bucket-width write rescaled queued release times.
     - medium
     - A width write is taken only while the link's occupancy word is zero
       and no enqueue into it is in flight; otherwise it is refused and
       shown in ``STATUS[0]``.
     - bench run regs (width written while occupied, then while empty); fault patch r6
   * - R7
     - Single-descriptor buckets loaded the release engine to 100%.
     - medium
     - The next granted bucket's entry is read while the current walk runs.
     - bench run workload (single-descriptor buckets, release_mpps); fault patch r7
   * - R8
     - 1,024 descriptors cap the rate for mean delays above 39.3 us.
     - medium
     - No design change: the bound is stated beside the rate, and the
       sustained test stays below it.
     - bench run store (42 us mean delay, store full, no loss); fault patch r8
   * - R9
     - 45 um channels could not carry the macros' nets.
     - high
     - 60 um channels and 45 um strips above and below the stack; outline
       2,110 by 2,955 um.
     - global route of the placed design (runs 16 to 33, congestion map in the run records): 1 track of channel overflow remains against the adjusted capacity and none against the real tracks (run 41); the detailed router finishes the channels with no violation (runs 29 to 42)
   * - R10
     - The register-to-register budget left out derate.
     - medium
     - A 7.5 ns budget, and the scan built as a registered cursor mask with
       two 64-bit priority encoders.
     - placed timing at the slow corner with derates (run 15: worst register path +1.44 ns at 40 links, and +0.79 ns on the link tile's find-first-set at 48 links)
   * - R11
     - Four reads a descriptor booked port 1 of ``u_link`` in every cycle.
     - medium
     - Port 0 carries the last-sample read and write and every register
       access; a register access waits at most four cycles.
     - bench run workload (u_link accesses beside traffic, bound checked) and the regs assertion on the wait; fault patch r11
   * - R12
     - 55% utilization over the free core cannot be reached at 1.4:1.
     - medium
     - Utilization is standard-cell area over the standard-cell region.
     - the floorplan check reports utilization as the specification defines it on the placed design, and ``make utilization`` on the final layout (37.9% at run 33); the band alone would be filled to 53%, so the 55% target is not met at 40 links and stays open
   * - R13
     - 56 links do not fit the outline.
     - medium
     - This floorplan holds up to 48 links; the count is chosen from the
       trial synthesis.
     - trial synthesis record: 98,488 cells at 48 links, 85,490 at 40

2 Cases From the Second Review
==============================

A second reading of the plan raised the cases below. Each was settled in
the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - An enqueue into an empty link's cursor bucket was in flight when
       ``now`` crossed the bucket boundary; the cursor passed the still
       empty bucket, and the descriptor then waited a whole wheel turn.
     - high
     - From the decision until the occupancy bit is set, the target slot
       counts as occupied for cursor advance, and the decision allows for
       the advances since its snapshot.
     - bench run order (late descriptors racing the cursor); fault patch case1
   * - C2
     - A flow entry was scrubbed while the flow's last packet was still
       queued behind back-pressure, so the next packet of the flow, late,
       joined an earlier bucket and overtook it.
     - high
     - On an ordered link, a descriptor whose flow entry is invalid is
       raised to at least ``now``.
     - bench run order (raise to now after the scrub); fault patch case2
   * - C3
     - Two ordered links with different horizons shared a flow hash, and the
       shorter horizon's clamp lowered the entry, so a packet of the other
       link's flow overtook its predecessor.
     - high
     - The write-back takes the later of the valid old entry and the
       clamped time, and only ordered links read or write the table.
     - bench run order (one hash on two ordered links of different horizons); fault patch case3
   * - C4
     - A width write was taken while a descriptor placed with the old width
       was between its offset calculation and its occupancy update.
     - medium
     - An enqueue in flight into the link counts as occupied for the width
       rule.
     - bench run regs (width write swept across an enqueue); fault patch case4
   * - C5
     - A delay saturated at 2^31 - 1 ns compared as earlier than a recent
       flow entry, so the packet was raised to a past time and left at once.
     - medium
     - The delay saturates at 3 x 2^29 ns, beyond the widest horizon, which
       leaves 2^29 ns for flow entries in the past.
     - bench run horizon (saturated delay against a recent flow entry); fault patch case5
   * - C6
     - Single-domain resets and minimum reset lengths were undefined, so a
       completion of an old register access could acknowledge a new one.
     - high
     - The specification defines each single-domain reset and its minimum
       length; after ``rst_cfg_n`` no acknowledge is given until the old
       completion is seen low, and the core starts no access until it has
       seen the request low.
     - bench runs reset_cfg and reset_min (each reset swept over every cycle of a handshake); fault patch case6

3 Findings of the A0 Closure
============================

The layout and the sign-off runs raised the findings below after the RTL
was frozen. Each is given with the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - The six-row stack fixes the height at 2,955 um, so at 1.40:1 the
       die is 6.24 mm2 and the cells fill 38.0% of their region, against
       55% and the die-area limit of 5.30 mm2.
     - medium
     - Five-row arrangements with the next-pointer macros in the band were
       placed and routed at 5.30 mm2 and at 5.83 mm2. None routes: the
       macros close met1 to met4, and the routes need 79% of the adjusted
       tracks left at 5.30 mm2 before detours. The first outline is kept,
       and die area and utilization stay listed (specification, section
       7.3).
     - runs 35 to 40 (global route of each, detailed route of run 40); run 41 rebuilds run 34's layout; ``make utilization`` (38.0%)
   * - L2
     - The placed design of run 33 overflowed its adjusted global-route
       capacity by 17,928 tracks, and nothing showed whether the real
       tracks overflow.
     - low
     - The global route stage also routes against the full tracks.
     - ``make route``: no overflow against the real tracks, 34.5% used (run 41); the detailed router ends with no violation (``make check-route`` in CI)
   * - L3
     - The ``clk_core`` tree has 4.5 to 4.9 ns of insertion delay at ss
       against the 2 ns that the budget assumed, and met the 0.25 ns skew
       target only after the balance ECO added 256 buffers.
     - medium
     - The register budget is derived again from the shared trunk (7.37 ns,
       specification, section 8), the port budgets are stated against the
       port registers' mean arrival, and the insertion delay per corner is
       given for the chip's tree. The balance stage stays a scripted ECO,
       and its rounds read sign-off's extraction, which showed the skew
       of run 34 at 0.541 ns; the tree was not designed again, because
       the outline was kept.
     - ``make clock-checks`` on sign-off's parasitics (0.221 ns over 12,967 sinks at ss, run 42); sign-off clock skew 0.216 ns and setup slack +0.605 ns (run 42)
   * - L4
     - ``dls_link_scan.sv:52`` (link 19) survived, because no run made the
       wrapped search answer slots 56 to 63 and nothing bounded the release
       of a due bucket after contention.
     - medium
     - The interface bounds that release (section 4.3), and the latency
       run holds a cursor at slots 58 to 63 on every link and fails on
       three idle cycles of a due bucket.
     - bench run latency; fault patch wrapped_search_valid; sign-off mutants 26 of 30; ``make mutant-proofs`` for two survivors, ``now_bit`` proved equivalent; ``flow_read`` undecided by the equivalence checker since the clock gates, and proved equivalent by k-induction in ``make mutant-miter`` (run 55)
   * - L5
     - A flow-table scrub that never clears would pass every bench run,
       so the cover of R3 was incomplete.
     - medium
     - A long run outside the bench takes ``tod`` past 2^31 ns at its
       legal rate after a flow entry is written.
     - ``make scrub-sim`` in ``make signoff``; fault patch r3_scrub_never_clears
   * - L6
     - The fault patches were applied by hand, so a later change could
       leave one passing unseen.
     - low
     - Each patch is listed with the check that it must fail, and every
       whole sign-off run plants it.
     - sign-off faults check

4 Review of the Floorplan
=========================

The floorplan section of the specification and the outline record of
runs 35 to 40 were reviewed against the requirements and the macro
abstracts alone, by working pin counts, band areas, pin sides, the clock
entry and the routing capacity through them. The findings and their fixes
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - With the side pins, the channel below row 2 of the first outline
       carries about 180 nets (207 pins), not the 170 that the derivation
       gave for every channel.
     - low
     - Section 7.2 gives the counted figure; the channel keeps 60 um.
     - run 34: one track of adjusted overflow in the channels and no router violation
   * - F2
     - The band's rows are 643.8 and 579.6 um wide, not 653 and 589 um,
       once the 20 um gap beside each macro is taken.
     - low
     - Section 7.2 corrected.
     - the floorplan check's region (``make check-floorplan``)
   * - F3
     - In runs 35 to 40 the band is narrower than the plan's 520 um and
       holds both next-pointer macros, so most units moved into channels
       about 1.4 mm long, as run 40's worst path shows.
     - high
     - Section 7.3 states that no arrangement under the plan's rules keeps
       a 520 um band at the outline that 55% gives, and the outline stays
       the first one.
     - runs 35 to 40
   * - F4
     - 5.30 mm2 fills 55% of the core left by the macros and keep-outs,
       but the rows that a floorplan leaves reach 55% only at about
       5.42 mm2, and no run was made there.
     - medium
     - Section 7.3 gives both figures and the geometric reason that the
       narrow passes remain at 5.42 mm2; no run at 5.42 mm2 was made, since
       run 40 at 5.83 mm2 did not route.
     - runs 35 to 40; open
   * - F5
     - Every worst spot of runs 35 to 40 lies at a narrow pass beside a
       band macro or in the column gap, not at a general shortage alone.
     - high
     - Section 7.3 and the outline record name the passes and give the
       demand without detours (79% at 5.30 mm2) beside the routed usage.
     - runs 35 to 40
   * - F6
     - The budget table assumed 2 ns of insertion delay, and the routed
       tree has 4.5 to 4.9 ns at ss.
     - medium
     - The table is derived again from the branch below the shared trunk
       (7.37 ns).
     - sign-off setup slack +0.605 ns (run 42)
   * - F7
     - With propagated clocks the port budgets seemed to lose the
       insertion delay, and nothing told the chip how early its tree must
       reach the block.
     - high
     - The constraints take every port delay from the mean arrival at the
       port registers; section 8 says so, and the integration notes give
       the insertion delay per corner and mode.
     - sign-off port budgets and port register skew 0.091 ns (run 42)
   * - F8
     - The outline record gave setup figures of different stages side by
       side.
     - medium
     - The record names the stage of each figure.
     - outline record
   * - F9
     - The abstracts also allow R90, which the specification never
       considers.
     - low
     - The plan places every macro R0 or MX, so R90 is not used.
     - none

5 Review of the ECO Plan
========================

The revisions section of the specification was reviewed against the
requirements alone, by working the move limit, the hold-buffer area, the
frozen items and the slew repair through it. The findings, what the ECO
does about each, and the figures of B0 (run 43) are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - A0's hold buffers count against B0's 2%, and A0 has no budget of its
       own, so B0 could fail the share before the ECO starts.
     - high
     - ``b0-hold-buffers`` reports A0's and the ECO's hold cells apart.
     - ``make b0-hold-buffers`` (share of each in run 43); failing case ``b0-hold-buffers-fails``
   * - E2
     - Repairing hold to 20 ps past the 60 ps uncertainty widens the band
       of endpoints to fix.
     - medium
     - The margin is kept, as in the A0 flow; the added area is measured.
     - ``make b0-hold-buffers`` (run 43)
   * - E3
     - Hold repaired only at ff, or only in functional mode, misses the
       scan hops of shift mode.
     - medium
     - The ECO reads the constraints with the scan inputs free and the
       shift mode's early arrival, as the A0 flow does, so shift paths are
       repaired too; sign-off times both modes at ss and ff.
     - B0 sign-off slack in both modes at every corner (run 43)
   * - E4
     - Only resized A0 cells can move, and nothing bounds the resizes.
     - high
     - Every kept cell is locked during legalization, and the move count
       is taken against A0 after every round and fails the stage above
       3,076 cells.
     - ``flow/b0_moves.py`` count in ``make b0``; sign-off goal ``cells_moved`` (run 43)
   * - E5
     - Setup repair below an absolute 0.6 ns resizes paths that B0 does not
       need.
     - medium
     - Kept: A0 closes at +0.605 ns at sign-off (run 42), so the threshold
       touches only paths that the ECO itself slowed.
     - B0 sign-off setup slack (run 43)
   * - E6
     - A resized or moved clocked cell, or a rerouted clock net, changes the
       frozen tree, and a clock net over 0.75 ns cannot be mended in B0.
     - medium
     - Every cell with a clock output and every clock net is held
       (dont_touch) in the ECO; A0 meets the clock slew limit at every
       corner and mode before it.
     - sign-off frozen ``clock_tree``; ``make b0-clock-checks`` (run 43)
   * - E7
     - ``scan_en`` is constant in both sign-off modes, so the slew of its
       tree may never be judged.
     - medium
     - The ECO times with ``scan_en`` free and repairs every data pin,
       the enable tree included.
     - the ECO's worst data slew over all pins (run 43); open in sign-off
   * - E8
     - Rebuffering the reset, broadcast and scan-enable trees below 1.0 ns
       adds a buffer level and costs setup.
     - medium
     - The slew repair buffers and sizes, and setup is repaired again
       wherever it falls below 0.6 ns.
     - B0 sign-off setup slack (run 43)
   * - E9
     - Buffers legalized into the busiest channel add pins where few tracks
       are left.
     - medium
     - The ECO routes only the touched nets and checks the router's
       violations after every round.
     - B0 sign-off routing and DRC (run 43)
   * - E10
     - SRAM read-data slews rest on typical-only models.
     - low
     - Those slews are estimates, as every macro path is.
     - none
   * - E11
     - A round starts at 0.95 ns, though sign-off passes up to 1.0 ns.
     - low
     - Kept: the ECO's extraction equals sign-off's, and the 50 ps cover
       the parasitics of the round's own new nets.
     - B0 sign-off electrical check (run 43)
   * - E12
     - The move count's base was run 34's, antenna repair after the ECO's
       routing was not stated, and a miss after three rounds had no rule.
     - low
     - The base is counted at the start of the ECO (102,541 cells, run 42);
       the router's diodes count as added cells; a miss stands in the
       pending list with its figure.
     - sign-off antenna check on B0 (run 43)

6 Findings on Release 1.0
=========================

The review of release 1.0 found the clock tree the weakest part of the
hand-off. Its findings, what release 1.1 does about each, and the run that
covers it are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - Sign-off's clock latency was 4.917 ns at ss and 1.820 ns at ff, so
       the chip's tree had to absorb 3.1 ns between the corners on every
       port path.
     - high
     - The ``clk_core`` tree is designed (specification, section 8.1):
       three stages of ``clkbuf_16`` from the port, a root, a hub driver
       and a tap, and the tree builder only below the taps.
     - sign-off clock latency 2.896 ns against the 3.0 ns goal (runs 46 and 48)
   * - C2
     - The worst tree pin had 0.723 ns of slew at ss, and the upper levels
       were under-driven.
     - high
     - No stage drives more than a trunk or one line of about 1,300 um,
       on a rule of double width and spacing. The lines still carry up to
       0.34 pF, and a fifth stage would take the insertion over 3.0 ns.
     - ``make clock-checks``: worst 0.687 ns at ss against the 0.50 ns
       aim, listed in the pending list (runs 46 and 48)
   * - C3
     - The tree reached 0.25 ns of skew only after 452 balance buffers in
       three rounds, each with a sign-off extraction of 4.5 minutes.
     - medium
     - The balance stage slows a whole early tap by one buffer behind it
       and reads the flow's extraction, which equals sign-off's.
     - ``make clock-checks``: skew 0.481 ns with 61 balance buffers,
       against 0.25 ns and 50, listed in the pending list (runs 45, 46 and 48)
   * - C4
     - The flow's extraction read the trunk lighter than sign-off's, and
       the cause was not traced.
     - high
     - Traced to the platform's rules and cut resistances and to the layout
       tool's own extractor; every routed layout is now extracted with
       sign-off's extractor and the kit's rules, and the estimates take
       per-layer values fitted to sign-off.
     - run 44; the final layout's slow SPEF of the flow equals sign-off's
       line for line (runs 46 and 48)
   * - C5
     - Power was 240.84 mW at the workload, 32.98 mW of it in the clock
       network.
     - medium
     - Not met. The designed tree has 1,075 clock cells against 1,728,
       but its 832 leaves are mostly ``clkbuf_16``; lighter leaves saved
       3.5 mW and took the insertion and the worst tree-pin slew up, so
       they were not kept (run 47). Both goals stand in the pending list.
     - sign-off clock power 38.86 mW and power 248.13 mW against
       the goals of 28.0 and 240.84 mW (runs 46 and 48)
   * - C6
     - The B0 ECO counted 343 added cells where sign-off counted 335
       (run 43).
     - low
     - Traced: the eight others are antenna diodes that the router added
       after the ECO's routing. The ECO counts them, sign-off's count of
       added cells does not. In release 1.1 the counts are 78 and 75, and
       the three are ``diode_2`` cells in the same way.
     - ``build/b0/moves.txt`` against sign-off's ``cells_added`` (runs 43
       and 49)

7 Review of the Clock-Tree Plan
===============================

The plan of the specification, sections 8.1 and 8.2, was reviewed before
the final tree was built, from the specification and the requirements
alone, with hand estimates from the kit's Liberty tables. The review worked
through the trunk's stages, the macro clock pins, the slew at each level
at ss and the spread between the corners. Its findings and what was done
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Finding
     - Severity
     - Disposition
     - Cover
   * - T1
     - The loads stated for the root and the lines give less delay and
       slew by the Liberty tables than the stated arrivals, which need
       about 35% more load.
     - major
     - The arrivals were measured with the kit's extraction, which
       includes the wire's resistance and the slow input edges; the table
       gives measured arrivals and the loads of the extraction.
     - run 45
   * - T2
     - Nothing set the 3.0 ns insertion against which a fifth stage was
       rejected.
     - major
     - The 3.0 ns is the goal of the clock latency in the sign-off
       configuration, which the release requires.
     - sign-off goals (runs 46 and 48)
   * - T3
     - The channel lines were not in the plan and run up to 2,490 um,
       which risks the 0.75 ns limit.
     - major
     - A channel driver north of the hub stands on its trunk level with
       its channel, which shortens its line.
     - ``make clock-checks``: no tree pin over 0.75 ns (runs 46 and 48)
   * - T4
     - The leaf rows contradict each other, and a 0.20 ns leaf aim at ss
       misses 150 ps at tt.
     - minor
     - The leaf aim of 0.20 ns at ss gives under 150 ps at tt, as sign-off
       measures at the clock pins.
     - sign-off clock-pin slew at tt (runs 46 and 48)
   * - T5
     - An SRAM pin driven from its own tap arrives 0.3 to 0.8 ns early.
     - major
     - The tree builder adds a stage at each SRAM tap, and the balance
       stage slows the early ones; the remaining spread is listed.
     - ``make clock-checks`` (runs 46 and 48)
   * - T6
     - The SRAM rule follows the read-capture registers, whose paths have
       the most slack, not the registers that launch into the macro.
     - major
     - Kept as the requirement of the tree; setup and hold are met at every
       corner with the launch paths included, and B0 repairs hold at 60 ps.
     - sign-off slack (runs 48 and 49)
   * - T7
     - The gated branches match the band in stage count only, and a gate
       driving 32 registers has slow edges.
     - major
     - The tree builder's root buffer stays behind each gate.
     - ``make clock-checks`` (runs 46 and 48)
   * - T8
     - The balance stage cannot reach 0.22 ns with 50 buffers of at least
       0.25 ns each.
     - major
     - Confirmed: three rounds reached 0.48 ns with 61 buffers. The skew
       and the buffer count stand in the pending list with this cause.
     - runs 45 and 46
   * - T9
     - The capacitance of the wide rule and the trials named no run.
     - major
     - The section names run 45, and the figure comes from its extraction.
     - run 45
   * - T10
     - The clock wires before routing take a met1 and met2 heavy mean, while
       the upper levels are on met3 and met4.
     - minor
     - Not changed. The tree's own cells are placed by the script, and the
       routed design is timed with the kit's extraction.
     - none
   * - T11
     - The corner ratios came from the first tree.
     - minor
     - The ratios are taken from this tree's sign-off figures.
     - sign-off clock arrival per corner (runs 46 and 48)
   * - T12
     - The section's wording on the shared point and the stage count was
       wrong.
     - minor
     - Corrected.
     - none

8 Findings on Release 1.1
=========================

Release 1.1 was read against its run records, sign-off excerpts and
pictures. The findings and what followed are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Cover
   * - F1
     - Each hub driver drives a line of about 1,300 um with 5 to 8 taps
       along it, so a tap's arrival depends on its place on the line: the
       54 band taps spread from 2.94 to 3.31 ns before balance, and 8,012
       of 12,967 sinks come more than 0.25 ns before the latest.
     - major
     - Lines of about six loads, each driven from the middle of its loads,
       and spine buffers at the hub (specification, section 8.1). The
       band's lines now meet within 0.2 ns, and after balance the bulk of
       the sinks lies within 0.36 ns. The skew of 0.612 ns, 124 balance
       buffers and the 3.34 ns latency stay open: the gates add a stage
       to two thirds of the registers.
     - runs 51 and 52; pending list
   * - F2
     - Nearly every register and SRAM clock pin sees every edge, while
       most state loads on a small share of cycles; clock power 38.86 mW
       and power 248.13 mW miss their goals.
     - major
     - 212 clock gates from the power table of run 50 (specification,
       section 2.4).
     - runs 50 and 52; sign-off power
   * - F3
     - The release run's clean clone stood where the lock could not be
       compared, so sign-off's lock check was N/A in both release runs.
     - major
     - The release run is made from a clean clone beside a copy of the
       locked files, so that the lock check runs.
     - lock check passed in runs 53 and 54
   * - F4
     - B0's scan shift and reset runs were made by hand after the release
       run, outside ``make signoff``.
     - minor
     - ``b0-scan-sim``, ``b0-reset-sim`` and ``b0-gate-sim`` and their
       failing cases are B0 checks of ``make signoff``.
     - ``make b0-checks`` on release 1.1's B0 netlist: all pass

9 Review of the Clock-Gating Plan
=================================

The gating plan of the specification, section 2.4, was reviewed from the
specification and the requirements alone, before the RTL was changed. The
review worked through the resets, the register port, the SRAM timing, scan,
the enable budgets, hold between gated and free registers and B0. Its
findings and what was done are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Finding
     - Severity
     - Disposition
     - Cover
   * - G1
     - The horizon counters are the only gated registers with a
       synchronous clear.
     - safe
     - ``core_alive`` opens their gates in reset and in the first cycle
       after it, as in release 1.1.
     - bench runs reset_core and horizon; gate-sim
   * - G2
     - The first transfer after each reset.
     - safe
     - Every enable is a function of reset flops at the first edge; the
       cursor and lag gates are open in the reload cycle.
     - bench runs reset_core, reset_cfg and reset_min in both simulators
   * - G3
     - ``rst_core_n`` asserted near an edge can give a runt on a gated
       clock.
     - safe
     - The gated registers are in reset; SRAM contents are not cleared by
       reset (section 2.2).
     - by reasoning only
   * - G4
     - Register-port accesses feed enables; if they came from ``clk_cfg``
       registers the gating checks would be untimed.
     - risk
     - Checked in the RTL: the enables take the core's own copies of the
       held address and data (``access_addr``, ``access_wdata``), which
       are ``clk_core`` registers.
     - sign-off crossings (runs 52 and 53)
   * - G5
     - SRAM request and capture alignment under gating.
     - safe
     - The SRAM gate takes the select at the edge that registers the
       request; the capture gate takes the read flag of the cycle before.
     - bench runs store, order and latency in both simulators
   * - G6
     - A select must now reach the gate's latch 0.7 to 1.2 ns before the
       macro clock, and the gate drives the macro pin.
     - risk
     - Timed by sign-off as clock-gating checks; the gate stands at its
       pin with the tree builder's buffer taken out.
     - sign-off slack and clock slew (runs 52 and 53)
   * - G7
     - The saving in the macros rests on their typical-only view.
     - risk
     - Macro figures are marked as estimates; the models keep their read
       data while the clock is held.
     - bench run store
   * - G8
     - With the test enable on ``test_mode``, capture cannot observe the
       enable logic.
     - defect
     - Fixed before the RTL: every gate's test enable is ``scan_en``.
     - sign-off equivalence and the shift mode's timing (runs 52 and 53)
   * - G9
     - Scan shift and gating checks in the shift mode.
     - safe
     - ``scan_en`` is held at 1 in the shift mode, so every gate is open.
     - scan-sim through nine chains (run 53)
   * - G10
     - The occupancy enable takes the release's take, decided in its own
       cycle, which may not fit the enable's budget.
     - risk
     - Timed as gating checks; setup is met at ss in the routed layout.
     - sign-off slack (runs 52 and 53)
   * - G11
     - The cursor enable must keep the in-flight rule of section 5.4.
     - safe
     - The enable is the RTL's own advance condition, in-flight term
       included, so the function is unchanged.
     - bench runs wrap and latency; fault patches case1 and case4
   * - G12
     - Section 8.1 was planned for 40 gates on their own trunk.
     - defect
     - The gates are now stages at the level of the taps; section 8.1
       gives the new tree and its measured figures.
     - runs 51 to 53
   * - G13
     - Hold between gated and free registers, which share the tree only
       down to a hub.
     - risk
     - Timed by sign-off in both modes at every corner, with the hold
       buffers counted.
     - sign-off slack (runs 52 and 53)
   * - G14
     - B0 with the tree frozen: gate slew and gating setup must close in
       A0.
     - risk
     - B0 repairs hold at ff with 60 ps and setup at ss, gating checks
       included.
     - B0 sign-off, setup and hold with the gating checks in both modes
       at every corner (run 54)
   * - G15
     - Read literally, "no enable of its own" loses the other entries of a
       group.
     - defect
     - Reworded: the enable is the OR of the group's events, and each
       entry's next value keeps the others.
     - bench runs order and store
   * - G16
     - An enable could miss an event that changes its registers.
     - safe
     - Each enable is the condition under which the RTL of release 1.1
       changed the register.
     - bench runs in both simulators; sign-off mutants
   * - G17
     - A scrub of a never-written flow entry reads unknown data, which
       would make a flow-valid gate's enable unknown.
     - risk
     - Fixed: a scrub opens a gate only to clear a valid entry.
     - gate-sim on the netlists of A0 and B0 (runs 53 and 54)
   * - G18
     - The capture gate of ``u_flow`` port 1 saves nothing.
     - safe
     - Neither that port's clock nor its capture registers are gated.
     - run 50 table

Sign-off's mutants on the gated RTL (run 53) were caught at 26 of 30 over
all modules and 18 of 20 in control logic. The survivors over all modules
are the four of release 1.1. Of the control survivors, ``offset_age``
stuck at 1 survived in 1.1 too, and ``u_order.scrub_read`` stuck at 0 is
new to the sample: a scrub that never reads never clears a flow entry,
which only a run past 2^31 ns can show. That is the fault of the patch
``r3_scrub_never_clears``, which the long scrub run (``make scrub-sim``)
catches; the mutant itself was not run through it. Neither survivor lies
in the gating logic.

The ``flow_read`` survivor (the ``u_flow`` port 1 capture
enable stuck at 1) is equal to the RTL only because nothing reads the
capture register in the cycles in which it takes other data. Since the
flow-valid groups are gated, the equivalence checker leaves that proof
undecided under every setting tried, so the mutant is also proved on a
miter of the two RTL copies by k-induction (``make mutant-miter``). Both
copies power up alike but for the capture register, its load enable and
the stage's entry time, and their outputs and SRAM pins must agree from the
first cycle after one reset cycle. The proof pairs the other registers and
asks for equal capture data only in a scrub check or in the read slot of an
ordered descriptor, and equal entry times only while an ordered descriptor
is staged. These invariants are proved, not assumed. The same miter shows
the ``flow_read_early`` mutant different at an output, and the proof does
not pass on a capture enable that skips odd entries
(``mutant-miter-fails``).

10 Findings on the Release 1.2 Tree
===================================

The first tree of release 1.2 (runs 52 to 56) was read stage by stage
from the arrivals of its own clock check at ss, and the trials of run 57
were read against the clock latency goal, the clock-pin slew limit at tt
and hold. The findings and what followed are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Cover
   * - T1
     - The root, spine and line ``clkbuf_16`` cells each drove 0.3 pF or
       more with 0.5 to 0.7 ns of output slew, and took 2.19 ns from the
       port to the lines' outputs; the clock latency of 3.340 ns missed
       the 3.0 ns goal that release 1.1 met.
     - major
     - Inverter stages at the port, on the trunks, spines, feeds and
       lines (specification, section 8.1).
     - run 57; sign-off clock latency 2.950 ns
   * - T2
     - An odd count of inverters on a path would clock its registers on
       the other edge.
     - major
     - Every path from the port to a tap or gate has four inverters, by
       the script's construction.
     - sign-off's equivalence check, which compares each register's
       clock source and edge, passed (run 57)
   * - T3
     - A channel line of five or six loads spans up to 1,000 um and
       carried 0.2 to 0.35 pF, which made the channels' gates the late
       tail.
     - minor
     - Lines of more than three loads are cut in two by x on one feed.
     - run 57, trial i3
   * - T4
     - The cursor and occupancy gates of each link tile (70 and 64
       registers) took two levels of leaves, one more than most gates.
     - minor
     - Copies of each gate of more than 40 registers, sharing its clock,
       enable and test enable, saved a level at a 0.30 ns leaf aim, but
       none at 0.22 ns, and the equivalence checker found no answer on
       the routed netlist with them in 600 s; they were taken out.
     - run 57, trials k5, m2 and m4; ``make equivalence``
   * - T5
     - Behind each tap the tree builder's root buffer was one stage more
       than behind a gate, so the free registers came apart from the
       gated ones.
     - minor
     - The root buffer behind a tap is taken out and its leaves hang on
       the tap.
     - run 57, trial k8
   * - T6
     - A leaf aim of 0.30 ns at ss saved 2.3 mW of clock power but gave
       191.7 ps at tt, with 4,376 clock pins over the 150 ps limit.
     - major
     - The aim of 0.22 ns is derived from the 150 ps limit between the
       aims of 0.20 and 0.30 ns.
     - sign-off clocks check, 148.3 ps in the tree without gate copies
       (run 57)
   * - T7
     - Balancing to the 98th percentile raised the mean insertion by
       0.11 ns.
     - minor
     - The balance's reference is the 95th percentile.
     - run 57; sign-off clock latency
   * - T8
     - The balance delays branches after the flow's hold repair; a
       register on a delayed branch lost 8 ps of hold at ff from an input
       port, whose budget counts from the mean arrival.
     - major
     - A hold stage after the balance repairs hold at ff on sign-off's
       extraction of both corners and routes only the added cells' nets.
     - sign-off slack check, hold +0.076 ns (run 57); ``make
       check-route``
   * - T9
     - Two channel line drivers (``clkinv_16``) loaded their feeds so
       that their inputs came to 0.736 and 0.751 ns of slew at ss, the
       second over the 0.75 ns clock limit.
     - major
     - Every line driver is a ``clkinv_8``.
     - own clock check, worst tree pin 0.713 ns (run 57)
   * - T10
     - The clock network still takes 30.94 mW against 28.0 mW: at the
       slew aim that the tt limit leaves, the leaves are nearly as many
       as before.
     - major
     - None found within the limits; the item stays in the pending list.
     - pending list

11 Review of the Arrangements at 5.30 mm2
=========================================

Section 7.5 of the specification was reviewed from the specification and
the requirements only, before runs 61 to 63 were recorded. Builds of the
same arrangements had been run while the section was derived, and the
recorded runs rebuild them from the committed generator. The reviewer's
track counts take the adjusted capacity as about two thirds of the real
tracks. The findings, what followed and the run that covers each are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Cover
   * - A1
     - The limit of 5.30 mm2 was derived from the core less the macros and
       their keep-outs, but utilization is taken over the rows, so every
       arrangement fills its rows to 61% to 63%. The rows reach 55% at
       about 5.42 mm2.
     - major
     - Accepted. Section 7.5 says so, and the pending list gives it with
       the die area. The limit is not relaxed.
     - runs 61 to 63, rows and utilization
   * - A2
     - The pass criterion was not derived and left out setup as a figure,
       utilization, IR drop, the tree and B0, and the runs' results were
       not given.
     - major
     - Section 7.5 states the criterion from the released layout's
       overflow after repair and setup of -0.48 ns, defers IR drop, the
       tree and B0 to an arrangement that passes the route, and gives the
       results in a table.
     - specification, section 7.5
   * - A3
     - At 1.26 M tracks the long nets must fall by about half even if the
       local nets shrink with the denser placement, and no arrangement
       showed its long-net demand.
     - major
     - Measured by class on each arrangement's own placement and route.
       The frame cut the nets between two tiles by 25% and the demand in
       total by 5%, far from the half needed.
     - runs 61 to 63
   * - A4
     - The met5 pitch is the chip's, so the block cannot change it to land
       on rotated rings, and with the rotated rings out of the grid no IR
       drop exists.
     - major
     - Accepted. A rotated macro would need met5 straps of the block's own
       over its ring sides, joined to the chip's. Not built, since no
       arrangement passed the route, and no IR drop was run.
     - not covered
   * - A5
     - The wire budgets of the pick, the enqueue broadcast and the sampler
       cannot be checked from the plan, and section 8.3 gave the
       broadcast a cycle where the occupancy gate enable has about 5.3 ns.
     - major
     - Section 8.3 now lists the enable's 5.3 ns beside the broadcast's
       cycle. The wire budgets were not derived, since every arrangement
       failed the route first. The route stage's setup stands in.
     - runs 61 to 63, setup
   * - A6
     - A cut across the rotated row's band holds 1,386 to 1,595 tracks for
       up to 2,010 crossings.
     - major
     - Confirmed by the build, whose band overflows. The figures in
       section 7.5 are corrected.
     - run 61
   * - A7
     - The channel under the rotated row's north row takes about 233 nets,
       against about 187 in the released channel at its limit.
     - major
     - Not fixed. Every channel of the build overflows across its width,
       and the arrangement was dropped.
     - run 61
   * - A8
     - Even at a pitch of 27.56 um the rings of macros at R90 and R270 side
       by side, or stacked 30 um apart, do not all land.
     - minor
     - Accepted with A4.
     - not covered
   * - A9
     - A rotated bucket macro turns one port to the core's east edge, where
       a read port's capture registers may stand far from its pins.
     - minor
     - The builds place the capture registers of a west or east face in the
       pin's row beyond the keep-out, which the 50 to 60 um east gaps hold.
       The read path was not timed in detail.
     - not covered
   * - A10
     - The columns reach the band through two 30 um gaps and one channel,
       about 265 adjusted tracks for about 260 macro nets before any logic.
     - major
     - Confirmed by the build, which overflows most of the three.
     - run 62
   * - A11
     - Section 8.1 has no clock stage that reaches the logic columns.
     - major
     - Not taken up, since the columns were dropped at the route.
     - not covered
   * - A12
     - The frame has no channel under its north row, and ``u_link`` stands
       under the gap between ``u_profile`` and ``u_flow``.
     - major
     - A second build added a 40 um channel and moved ``u_link`` into the
       middle of the region. It split the region and overflowed more
       (131,367 tracks against 89,464).
     - run 63
   * - A13
     - The frame's corridor under the north pins opens into the region
       through 58.7 um beside ``u_next_0``.
     - major
     - The channel of A12 also opens the corridor along the north row. The
       frame failed at the gaps' mouths first.
     - run 63
   * - A14
     - The clock's distance to the farthest group does not grow, but
       section 8.1 describes the released outline only and gave no latency
       goal.
     - minor
     - Section 8.1 now states the goal of 3.0 ns. A tree is derived only
       for an arrangement that passes the route.
     - specification, section 8.1
   * - A15
     - The room that B0 needs for hold buffers beside the macros is not
       shown.
     - minor
     - Not judged, since no arrangement passed the route.
     - not covered
   * - A16
     - The frame bunches the west pins at 1.8 um, which moves the places
       where the buffer manager meets the block, and no arrangement gives
       the scan order.
     - minor
     - Accepted. The pin places would need the chip's agreement. The
       chains were stitched by location in every build.
     - runs 61 to 63, stitch stage
   * - A17
     - No arrangement has a slot for a thirteenth macro.
     - minor
     - Section 7.5 says that the arrangements hold the twelve macros of 40
       links.
     - specification, section 7.5
   * - A18
     - Rotated placement of these SRAMs is not shown to pass pin access,
       DRC and LVS.
     - minor
     - Section 7.5 says that it was not taken through detailed routing,
       DRC or LVS. The orientation target stays R0 or MX, since no
       arrangement was adopted.
     - not covered
   * - A19
     - Arithmetic slips: the core height, the tracks of a 60 um channel,
       the area left by the macros, and missing macro sizes.
     - minor
     - Corrected in section 7.5, which now gives the core as 2,701 um of
       whole rows and the area left by the macros, takes the channel
       figures from run 60's cuts, and gives the macro sizes in a table.
     - specification, section 7.5
   * - A20
     - In the frame, ``u_next_0`` stands against the west edge, so its
       address pins face the die's edge 10 um away. Found in the build.
     - minor
     - A macro whose face carries pins needs a channel between it and the
       die's edge. Not rebuilt, since the frame failed on its gaps.
     - run 63

12 Review of the Spare-Cell and B1 Plan
=======================================

Sections 6.5, 9.5 and 9.6 of the specification were reviewed from the
specification and the requirements only, before B0's islands and B1 were
built. Gate delays, pin loads and antenna figures were taken from the
kit's Liberty and LEF, and one two-flop netlist was timed to see how the
timer takes a tied spare flip-flop. The findings, what followed and the
run or check that covers each are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Cover
   * - E1
     - Built from spares alone, the compare of ``free_count`` and
       ``pending`` is a chain of 15 AOI21 and OAI21 levels. With one OAI21
       an island it spans ten islands, about 139 um apart, and takes
       9.58 ns at ss against the 7.37 ns that section 8 leaves for logic
       and wire. The 600 um net to the flag loads an ``o21ai_2`` with
       125 fF, above its limit.
     - major
     - The change reuses the compare that B0 already makes for the
       ingress, and B0's decodes of addresses 0x000 and 0x001, found by
       simulation of B0's data cones and proved by B1's equivalence, and
       merges each read-data term at a gate input with 4.5 ns of slack.
       Long nets get spare repeaters. The flag's data path has 1.33 ns of
       slack at ss.
     - run 65, new paths at ss
   * - E2
     - A spare flip-flop whose clock is tied is an unclocked register to
       the timer, which a constrained sign-off may fail.
     - major
     - The clock stays tied, as section 9.5 requires, since a clocked
       spare would add 132 sinks to a frozen tree and clock power. B0's
       sign-off passes its constrained, clocks and slack checks with the
       tied flops. Its frozen table lists the spare flops as added, with
       the reason, and the project's clock check leaves them out of its
       sink count.
     - run 66, B0 sign-off
   * - E3
     - A changed net routed again in full loses its met4 and via3 where
       it had them, and some changed nets have no candidate without met4.
     - major
     - A B0 net with met4 wiring that only gains pins keeps its wiring and
       gets a branch, routed on met1 to met3 from its pin nearest to the
       new ones. The other changed nets are routed in full, and none of
       them has met4 wiring in B0.
     - run 65, frozen layers in B1's sign-off
   * - E4
     - Only the new paths were to be timed, but the rerouted nets carry B0
       paths too, and a clock leaf that gains a pin moves its sinks and
       its slew.
     - minor
     - B1 is signed off as a level of its own, every mode at both
       corners, with slew, DRC, LVS and antennas.
     - run 66, B1 sign-off
   * - E5
     - The flag feeds ``read_data[1]`` through two gates. With the capture
       leaf some 0.16 ns later than the flag's, hold at ff fails, and B1
       can add no hold buffer.
     - minor
     - The flag shares ``read_data[1]``'s clock leaf and drives its scan
       input, so hold between the two rests on one leaf's skew.
     - run 65, new paths at ff
   * - E6
     - The terms fire on writes too, so they are exact only if
       ``read_data`` loads on writes as well.
     - minor
     - Not a fault: ``read_data`` loads in every register cycle, a write
       included. Section 9.6 now says so.
     - B1 equivalence
   * - E7
     - Islands placed after routing sit under B0's li1 and met1, which
       the spares' own li1 and the flip-flop's met1 would touch.
     - minor
     - An island is first sought in sites with no li1 or met1 over them.
       Where none is found, the crossing nets are routed again in B0, and
       no spare goes under clock wiring.
     - run 64, B0 route checks
   * - E8
     - B0's frozen table keeps ``logic`` and the clock tree's sinks, which
       B1 must change.
     - minor
     - B1 has its own table against B0's layout, with the flag's clock
       pin listed as the one added sink.
     - B1 sign-off, frozen
   * - E9
     - An island centred on the first register out of reach covers about
       150 um of channel ahead, so the channels take 45 to 50 islands and
       the total is about 2.1%, against the 1.7% stated.
     - minor
     - Each reach island is centred on the register that brings the most
       others into reach. The result is 132 islands, 1.97% of the cells,
       and section 9.5 gives the run's figures.
     - run 64
   * - E10
     - B1 can add no diode, and the antenna ratio allows about 82 um of
       met1 and met2 on the gate side of a flip-flop's data pin.
     - minor
     - The antenna check runs on B1's layout, in the flow and in sign-off.
     - run 65, B1 sign-off
   * - E11
     - The chain that takes the flag grows by one flop, so B0's shift
       length does not fit B1, and the flag's reset must come after the
       test-mode bypass.
     - minor
     - The ECO writes B1's chain lengths, which the scan run reads. The
       reset net is taken from the buffer tree of the synchronized core
       reset, behind the bypass.
     - ``make b1-scan-sim``
   * - E12
     - The flag is a spare instance, while the patched RTL names it
       ``store_full_seen``, so a checker that pairs registers by name
       finds no partner.
     - minor
     - Sign-off's equivalence check proves all 13,055 registers of B1,
       one more than B0's 13,054, so the flag is paired. The project's own
       step, which pairs registers by function, ended with no answer
       within 3,000 s when it went from the patched RTL to B1's netlist
       in one job (run 66), and now proves B1 in two: the patched RTL
       against its own synthesis, and that synthesis against B1's
       netlist, each with exit 0. Its failing case swaps one connected
       spare gate for its twin and is found different.
     - B1 sign-off, equiv (run 66); ``make b1-equivalence`` and
       ``make b1-equivalence-fails``
   * - E13
     - A ``STATUS`` read in the cycle in which the store first runs out
       returns the flag from before, and the interface gave no outcome
       for it.
     - minor
     - A row in the interface's table of requests that meet.
     - interface, section 6

13 Faults Found After Release 1.3
=================================

Four faults were found in the RTL that A0, B0 and B1 share. The first two
were seen in simulation at the ports, and the last two by reading the
handshake's crossings, which a zero-delay simulation cannot show. Each was
mended in the RTL, and every level was laid out and signed off again. The
faults, their mends and their cover are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - One link at s = 4 or 5 with one descriptor every four cycles took
       13.88 and 24.45 Mpps. Each evaluation froze its link's cursor for
       three cycles, so the cursor advanced at 0.25 slot a cycle against
       the 0.6 bucket boundaries a cycle that ``now`` crosses at s = 4,
       and every descriptor waited in the offset stage for its bucket.
     - high
     - The cursor keeps advancing during the evaluation, and the decision
       subtracts the advances since its snapshot and takes the cursor of
       its own cycle. The cursor holds only in the cycle of a first
       decision whose distance is at most one bucket (specification,
       section 5.4).
     - bench run one_link (one link at s = 4 and at s = 5); fault patch
       g1_frozen_evaluation
   * - G2
     - A descriptor decided into bucket B as ``now`` crossed into B + 1
       left after B + 1's list, and a later descriptor of its flow with
       it. The due search read the occupancy flops alone, so the pick
       granted B + 1 while the enqueue into B was in flight.
     - high
     - An enqueue in flight counts as occupied in the due search. A
       standing grant is taken only while the link's registered due slot
       is still the granted one, else it is dropped, and the engine holds a
       take of the link one cycle after an enqueue into a bucket fewer
       than eight ahead of ``now`` (specification, section 5.5).
     - bench run one_link (late pairs in the flow and the plain case);
       fault patch g2_stale_grant_taken. The faults g2_due_occupancy_only
       and g2_early_take release x after the older list of B + 1 but
       before y, which the ports cannot tell from a legal late placement,
       and pass (testbench notes, section 7)
   * - G3
     - ``rst_cfg_n`` alone, asserted while the core was capturing a
       forwarded request, cleared the held write flag and address
       asynchronously, so the core could write the user's data to another
       register without an acknowledge.
     - high
     - The held flag, address and data have no reset (specification,
       section 6.4). The crossing waiver of the sign-off configurations
       now states it.
     - reading of the RTL; sign-off crossings check
   * - G4
     - ``rst_core_n`` just before the acknowledge edge reached
       ``alive_seen`` at any phase, and that level fed the clear of the
       forwarded request, the set of ``cfg_ack`` and the load of
       ``cfg_rdata``, which could then disagree or go metastable.
     - high
     - The synchronized completion alone ends the forwarded request and
       loads ``cfg_rdata``, and the core's reset withholds only
       ``cfg_ack``, one flop. A completion seen with the core in reset is
       not acknowledged, and the request goes out again (specification,
       section 6.4).
     - reading of the RTL; bench runs reset_core and reset_min; assertions
       ``ack_needs_core``, ``ack_needs_request`` and
       ``completion_ends_request``

14 Layout Faults Found in Rebuilding Release 1.4
================================================

Rebuilding the three levels of the mended RTL showed faults in the flow's
ECO and B1 scripts, found in their own reports and the sign-off runs named
in the table. Each but P2 is mended in the scripts, and the level
rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Cover
   * - P1
     - B0's spare stage routed again the 2,571 nets whose li1 or met1
       crossed an island, after the ECO's rounds had met the slew limit,
       and one came out at 1.346 ns against the 1.0 ns limit (run 70).
     - high
     - The stage repairs slew on the kit's extraction as the ECO's rounds
       do, with the spares and every kept cell locked, while a data pin
       is above 0.95 ns (specification, section 9.5).
     - B0 sign-off, electrical (run 71)
   * - P2
     - The mean ``clk_core`` insertion at ss is 3.053 ns against the
       3.0 ns goal after the balance to the 95th percentile (run 70).
       The balance to the 85th percentile met the goal (2.972 ns, 53
       buffers against 156, setup +0.107 ns and hold +0.091 ns after
       five rounds of the last ECO), but B0's ECO did not converge on
       that A0: one SRAM address net that its repair buffered was routed
       some 2 mm round through met4 in every round, and setup ended at
       -0.595 ns (run 71).
     - minor
     - Open: A0 keeps the 95th percentile, on which B0 closes, and the
       goal stands in the pending list. A rerouted net's detour in B0's
       incremental route is not bounded.
     - A0 sign-off, goals (run 70); run 71 trial
   * - P3
     - B1's reuse step found no set of five nets or fewer with the
       admission test's function in the mended netlist: the one set of
       four has a net from an ``a211oi_1``, whose 26.6 fF limit fell
       under the fixed 40 fF bar, though an island lies 8 um away. The
       draw also made address 0x001 true in none of its samples, so the
       decode could come out as a constant.
     - high
     - A net is passed over only where its present load and a branch to
       the nearest spare, estimated from B0's placement, pass its
       driver's limit. Half the samples hold every input bus below 4.
       A set with met4 wiring is taken only where no set without it
       serves with one net more (specification, section 9.6).
     - B1 equivalence (run 71)
   * - P4
     - B1's mapping put each repeater at the free spare nearest a third
       of the way to the loads, which could stand 225 um off, and judged
       neither the part before it nor the flag's data net, whose load is
       a port. Two new nets reached 1.12 and 1.08 ns of slew against the
       1.0 ns limit (run 71 trials).
     - high
     - A repeater is the free buffer, or pair of inverters or joined
       NAND2 of one island, on the way to the loads, that leaves the
       larger part's load smallest against its driver's share; both parts
       are judged again, port ends count as loads, and a gate whose
       output no repeater shortens moves to a spare of its type nearer
       its loads (specification, section 9.6).
     - B1 sign-off, electrical (run 71)
   * - P5
     - A branch from a B0 net with met4 wiring left that net's wiring
       over its anchor pin out of the held shapes, so a changed net was
       routed over it and shorted to it once B1 kept it (run 71 trials).
     - high
     - The branches are routed after the other changed nets. While those
       are routed, the anchor's wiring is held with the rest of its net
       (specification, section 9.6).
     - the router's check of B1 (run 71), B1 sign-off, drc (run 72)
   * - P6
     - B0's sign-off DRC found two markers of rule ct.1_b (an mcon
       longer than 0.17 um) at one place (run 71). The slew round of the
       spare stage routed ``net4786`` again, and the router dropped an
       L1M1 via on the met1 ``SET_B`` pin of an ``sdfstp_1``, 0.125 um
       beside a cut inside the cell, which the cell's LEF view does not
       show, so the router's check was clean.
     - high
     - A step after the spare stage, and after B1's ECO, lists every
       routed mcon via that partly covers a cut of the cell below it,
       from the cells' GDS, and replaces it by a met1 patch of its own
       met1 shape where its net's met1 wiring already lands on that pin.
       The via filled a notch of the net's met1, which its removal alone
       opened (met1 spacing, run 72). Any other case stops the build
       (specification, section 9.5).
     - B0 and B1 sign-off, drc (run 72)
