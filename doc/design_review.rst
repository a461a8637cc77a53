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
     - bench runs reset_core and reset_min (flow valid flops cleared by reset, random start); fault patch r3. The 2.2 to 4.2 s idle test is not run: the scrub's effect is not seen at the ports within a run's length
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
     - global route of the placed design (runs 16 to 33, congestion map in the run records): 1 track of channel overflow remains at run 33, so the cover is not yet met; the detailed router finishes the channels with no violation (runs 29 to 34)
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
     - From the offset calculation until the occupancy bit is set, the
       target slot counts as occupied for cursor advance.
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
