=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the
plan alone. They worked concrete cases through it and reported only faults they could show. A second review later
brought five more cases. Each row gives the failing case, its severity, what was done, and the bench run (by its
plusargs) or flow run that covers it. "Open" marks a cover that is not built yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After frames 1 to 3 of a multiframe the packer holds one to three symbols across the alignment word. Stored only
       with the next whole word, such a symbol reached the SRAM 15 cycles after capture, against a limit of 7.
     - high
     - In a cycle with no completing word the residue is written under ``wmask_in`` without moving the write pointer.
       Parity moved to stage 2 and the word register drives the SRAM, so the worst symbol takes 6 cycles.
     - capture-to-write check on each payload symbol in all runs, all four phases in ``+test=workload`` and
       ``+test=skew``
   * - R2
     - A prefetch buffer held the early lanes' words while the merger waited for a late lane. At 40 symbols of skew two
       words per frame boundary took 9 to 11 ``clk_fec`` cycles from SRAM read to pin, against 5.
     - high
     - Pops are decided one cycle ahead from registered pointer comparisons, and all taking-part SRAMs are read at the
       same edge. Nothing waits between the read and the output register, 2 cycles.
     - read-to-output check in all runs, and ``+test=skew`` at 0, 16 and 160 symbols of skew
   * - R3
     - With a registered read address the two-word buffer refilled every other cycle, 0.665 words a cycle against
       0.981 needed. Queues overflowed, and ALIGN could not drain a queue it waited on.
     - medium
     - As R2, with the read pointer register as the SRAM address and ALIGN scanning one word a cycle.
     - ``+test=workload`` (``payload_gsps`` at least 34.3, no overflow), and ``+test=gaps``, in which one lane starts
       several frames late at the largest legal skew
   * - R4
     - From a random power-up state a disabled lane's gate stayed closed through the whole reset, so its lock engine
       and counters kept random values, and an APB clear did nothing to a gated lane.
     - high
     - The lane gate opens for the core reset and for one cycle after a lane is disabled. The counters sit outside the
       gate.
     - gate-level runs from random starts (sign-off gatesim), and ``+test=apb``, which reads all lanes after reset
       with all lanes disabled
   * - R5
     - A snapshot read of ``clk_core`` registers while ``clk_core`` is stopped got no answer, and ``rst_core_n``
       could not end it because its synchroniser needs ``clk_core``.
     - high
     - Both data reset pins are synchronised into ``pclk`` as well. An access without an answer after 32 wait states
       ends with ``pslverr``, zero data and a sticky clock-lost bit.
     - ``+test=apb``, which stops each data clock with and without its reset pin asserted
   * - R6
     - The reference counted ``clk_core`` cycles while the lanes counted valid cycles. After a common gap of 240 cycles,
       lanes 100 symbols apart got frame numbers n and n + 1, and the merger stayed in ALIGN.
     - high
     - The reference advances on the anchor's valid cycles, and the anchor passes to the lowest locked lane when it
       drops.
     - ``+test=gaps`` (one long common gap and periodic gaps under skew), and ``+test=anchor``
   * - R7
     - With a toggle handshake a reset of the answering domain cleared the acknowledge toggle, and a read could end with
       zero data and no error.
     - high
     - A four-phase handshake on levels, whose reset state means no answer.
     - ``+test=reset_sweep``, each domain reset at each cycle of a snapshot read
   * - R8
     - A side entering reset cleared its Gray pointer at the same edge as it dropped ready, so the peer could see a
       pointer jump while still trusting it and flag a false overflow.
     - medium
     - Ready drops at once, the pointer is held four more cycles, and a side ignores the peer's pointer once it sees the
       peer's ready low.
     - ``+test=resets``, each reset alone in mid-traffic with the pointers in the upper half
   * - R9
     - A 12 um channel serving two queues had to hold about 550 flops, 700 other cells and the SRAM hold buffers,
       67 to 77% full against about 45% elsewhere.
     - medium
     - 20 um channels, rows 73.4 um wide in the 84 um east half, and at least one hold buffer per SRAM input in the
       budget.
     - utilisation by region in ``scripts/check_floorplan.tcl`` on the placed design, and the hold-buffer report by
       cause: 41 to 43% in the channels and 349 buffers (0.32% of cell area) on SRAM pins after clock-tree repair on the
       frozen outline (met, not yet on a routed layout)
   * - R10
     - An LVT ``clk_core`` tree from the middle of the south edge to the north-west corner, with its multiplexer and a
       lane ICG, came to 385 to 420 ps against 350.
     - medium
     - SLVT tree buffers, multiplexers and ICGs, clock wires on M5 and M6, clock pins under their domains, insertion
       checked at placement.
     - the project's skew and insertion script after clock tree synthesis: ``clk_core`` 288.2 ps at SS on the frozen outline
       (met); final layout not yet judged
   * - R11
     - The cell ceiling of 100,000 in the limits looked looser than the required 50,000, and no goal was set on clock
       skew and latency.
     - medium
     - Not adopted. The ceiling is twice the estimate because synthesis settings alone move the count by half, and
       ``CORRELATOR_LENGTH`` holds the size near 50,000. The sign-off skew and latency figures cover one level's
       registers and not the SRAM clock pins, and the project's script measures all sinks.
     - the project's skew and insertion script, with a pending row while it fails: 76.5 and 80.2 ps at SS after clock
       tree synthesis on the frozen outline (``clk_fec`` open by 0.2 ps)
   * - R12
     - An 18 um north band held 1,690 um2 of cells (56%) before the merger, clock and repair buffers, and offered about
       490 usable tracks eastward for the crossbar broadcast.
     - medium
     - A 26 um band, the SRAM rows moved down, and the register file in a south strip of the west half.
     - placement density and global-route congestion of the band: 60.8% after clock-tree repair, and a global route
       with no overflow on the frozen outline (met)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A dead lane is disabled while one queue waits past 64 words and another is still 20 words behind. The waiting
       queue then waits for the other to empty, which does not happen because reads outpace writes by only 2%. The two
       queues take turns dropping each other's multiframe starts, and ``fec_valid`` stays low for good.
     - high
     - When any waiting queue holds more than 64 words from its start, all taking-part queues are drained and scanning
       starts again. Under legal skew the next starts then arrive within 40 words of each other.
     - ``+test=config``
   * - 2
     - A fade on the anchor loses 256 cycles of symbols, so the reference falls half a frame behind. When the anchor
       drops, the handover keeps that error, and two healthy lanes 20 cycles apart get frame numbers one apart. Their
       multiframe starts are then 488 words apart, which no queue can bridge.
     - high
     - At handover the reference takes the new anchor's frame position, keeping its frame number, and each lane
       stops writing and restarts at its next multiframe start.
     - ``+test=anchor``, with the 256-cycle fade
   * - 3
     - A lane is disabled with a multiframe start and 30 more words unread in its queue. When it is enabled again, ALIGN
       finds the old start, the other queues reach a start with the same tag, and about 30 stale words are delivered
       without any error.
     - high
     - A queue that does not take part is drained all the time, its read pointer following the synchronised write
       pointer, so no stale word survives.
     - ``+test=rejoin``
   * - 4
     - With a minimum input delay of 0 ps on ``rx_*`` and about 300 ps of clock insertion at the input registers, new
       data could arrive 300 ps before the capturing edge. Delay chains on 392 inputs would take most of the hold-buffer
       allowance.
     - medium
     - No latch is added. The port budgets count from the mean clock arrival at the port registers, so the early data
       is referenced to the registers' own clock and only their spread around the mean remains. The case is settled by
       the placed and routed hold timing of the ``rx_*`` paths.
     - hold of the ``rx_*`` paths after clock tree synthesis and routing (open until clock tree synthesis)
   * - 5
     - Enabling lane 7 to search for an absent leaf made queue 7 take part. ALIGN then needed a multiframe start from
       queue 7, and the other seven lanes were discarded for as long as the search lasted.
     - high
     - A queue takes part only while its source lane is writing, through the synchronised ``queue_active``, and the
       merger realigns when a lane joins or leaves.
     - ``+test=config``, which enables a dead eighth lane while seven run

ECO 1 review
============

The lock-lost bit of ECO 1 (``eco/lock_lost.patch``) was reviewed from the requirements and the patched RTL and
documents alone, case by case in simulation of the patched RTL. The documents in the patch carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A locked lane is disabled and cleared by two writes that share one transfer, because an earlier transfer is in
       flight. The clear acts in the cycle in which the domain loads the transfer, the lane leaves LOCKED one cycle
       later, and the bit reads 1. The interface document gave no outcome.
     - medium
     - The outcome is given under Requests that meet, with the way to start from zero (write ``CLEAR`` after
       ``STATUS`` bit 8 returns to 0).
     - ``+test=errors,lock_lost`` on lane 7
   * - E2
     - Each new flop adds one inversion to its chain. Chains 1 and 3 turn from not inverted to inverted, and the
       longest chain grows from 1,362 to 1,365 flops, against the release's integration notes.
     - medium
     - The integration notes give the chains of release 1.1 (section Release 1.1).
     - ``make eco-own-checks`` (scan flush at the new lengths, from the ECO's chain report)
   * - E3
     - The specification said that the extra gated edge of a clear on a disabled lane changes nothing else. It also
       loads the lane's data registers that have no reset.
     - low
     - Reworded. Nothing reads those registers while the lane keeps no symbol.
     - ``+test=errors,lock_lost`` (clear of disabled lane 2)
   * - E4
     - ``CLEAR`` bit s also clears the counters, so a clear written to harvest them erases a loss that no poll has
       seen yet.
     - low
     - No separate clear bit, because the register map clears the bit with the lane's counters. The interface
       document says to read ``LANE_STATUS[s]`` before clearing.
     - none, a documented limit

Compact derivative review
=========================

The plan of the compact derivative (release 1.1's function on a smaller outline) was reviewed from the requirements,
the architecture, the released floorplan and budget sections and the derivative's plan, against its budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The outline rule fixes the outline from 52% starting utilization, and at 52% no legal 5:3 core is smaller than
       the released 176.256 x 105.300 um, so a smaller die breaks that rule and the floorplan check would refuse it at
       59.8%. The plan's die (about 165.5 x 100.2 um) was also off the 0.54 um height step.
     - high
     - The derivative has its own floorplan requirement of 60% starting utilization (specification, section Compact
       derivative), and every other requirement and target stays. The 52% rule stays with releases 1.0 and 1.1. The
       die is 165.456 x 100.440 um (16,618.4 um2), with the core 59.8% full.
     - the compact floorplan check in CI (``make compact-ci-flow``) and its bad cases, and the goal
       ``die_area_um2`` at most 16,618.401 (the die's 16,618.40064 um2) in ``signoff/deframer_compact.toml``
   * - D2
     - The plan split the 7.02 um of lost height between the SRAM row gap and the space below the lower row, which
       leaves 2.0 um below the lower row and 2.89 um between the rows, so no standard-cell row in either. At the
       released pin fractions, ``clk_fec`` and ``rst_fec_n`` (123.3 to 126.6 um) lie 8 um from any row, and the scan
       span (to 92.7 um) reaches under SRAM 0.
     - medium
     - The SRAM rows abut, which leaves 4.89 um below them, ten rows after the 2 um halo, for the ``clk_fec`` clock
       multiplexer and reset synchroniser beside their pins. The south spans are given in micrometres, and the scan
       span ends at 86.0 um, west of the SRAMs' halo.
     - the compact floorplan check (rows below the SRAMs, pins over them, scan pins west of the halo) and its bad
       cases ``tests/cases/compact_*.tcl``; the ``clk_fec`` root in ``make compact-cts``

Spare cells review
==================

The plan of the spare cells (release 2.1) was reviewed from the requirements, the released specification's floorplan
and budget sections with its section Compact derivative, the spare-cell plan, the flow and own-check scripts that the
spares pass through, and the sign-off command's notes, for faults in the flow, the checks and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The spare flop is ``SDFHx1``, the functional flops' master, and three scripts select flops by ``SDFH*``: the
       chain stitcher traces each one's clock and stops on a clock that comes from a tie cell, the floorplan check
       wants scan enable on ``scan_en`` (88 failures), and the scan flush counts every ``SDFH*`` in the final netlist
       against the chains (88 over).
     - high
     - Every spare's name begins with ``spare_``, and those three scripts leave such names out: the compact scan stage
       runs the released stitcher with that one selection changed (``flow/compact/scan_chains.tcl``), and the
       floorplan check and the scan flush skip ``spare_*``. The flush expects the chain flops alone.
     - the scan stage and the scan flush in the release 2.1 release run; the spare rule "chain" in the floorplan
       check and in ``scripts/check_spares.tcl`` (which also reads the chain report), refusing
       ``tests/cases/compact_spare_on_chain.tcl``
   * - S2
     - The plan gave 1.3 um2 a cluster, but the Liberty areas give 1.793 um2, 78.9 um2 for 44 clusters. Release 2.0's
       placement filled 59.6% of the core, so with spares the floorplan check's 60% rule would read 60.1% and fail.
     - high
     - The figures are corrected (specification, section Spare cells). The outline stays, and the 60% rule, which
       sized the core from the design's own cells, taps and SRAMs, is held to those, with the utilisation including
       spares printed beside it.
     - the compact floorplan check in CI, which prints both figures (59.6% and 60.1% on release 2.0's global
       placement with the spares added)
   * - S3
     - The floorplan check counts every instance, fill included, against 60%, and takes any cell in a fence that
       belongs to no region as a fault, so every filler fails it. CI runs it only on the placed database, where spares
       made in a later stage would read zero.
     - medium
     - The spares are created at the end of the compact global placement stage, so CI's floorplan check sees them.
       The rules on the final database (count, distance, places, ties, open outputs, no chain and no clock net) are in
       ``scripts/check_spares.tcl``, which leaves fill out, and run within ``make compact-signoff``.
     - the spare rules in the floorplan check in CI and in ``make compact-spares`` within ``make compact-signoff``;
       each rule refuses its bad case ``tests/cases/compact_spare_*.tcl`` on the placed database (``make
       compact-test-checks``) and on the final one (``make compact-test-spares``)

Metal-only ECO 2 review
=======================

The plan of metal-only ECO 2 on release 2.1 (lock lost only by misses, identifier revision) was reviewed from the
requirements, the spare plan and the ECO's plan, with the RTL, ECO 1's patch and the interface document, for faults at
limits, errors and mode changes and against the budgets. The lane clock gate, the kit of each cluster, the register
names, the frozen items and the identifier edit showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The plan said that a fourth miss in the cycle in which the lane is disabled does not set the bit. The interface
       counts a disable from the cycle in which the core domain loads the transfer, and ``lane_running`` falls one
       cycle later, so a fourth miss in the load cycle still sets the bit and only one in the next cycle is masked. A
       testbench written from the plan would expect 0 and read 1.
     - medium
     - The row of requests that meet is worded by cycle from the load, in the ECO's interface document and
       specification.
     - ``+test=errors,lock_lost,lane_disable``: a disable of every lane aimed at fourth misses one cycle apart, which
       met lane 3's in the load cycle (bit set) and lane 4's in the next (bit clear), with the frame counts as a
       second record
   * - M2
     - The interface's section on resets at the ports still said that each LOCKED lane sets its lock-lost bit at
       ``presetn``, as did the specification's flag paragraph and its ``presetn`` text, against the register map.
     - medium
     - Every text that said a disable sets the bit is patched (``eco/loss_by_misses.patch``).
     - ``+test=errors,lock_lost,lane_disable``: ``presetn`` with lanes 0, 1, 2 and 7 LOCKED at 0 and lane 6 at 1,
       every bit kept
   * - M3
     - A net that loses a pin is routed again lighter, so its other loads see less delay. The identifier's decode also
       drives read data bits from APB inputs with no minimum input delay, and the lane's state decode feeds the state
       register's own next-state loop, both short hold paths, and no hold buffer can be added.
     - medium
     - Every net whose pins change is listed by the edit, and hold at SS, TT and FF on every path through each one is
       read on release 2.1's extracted layout and again after the edit (``make metal-paths``). Each cluster used keeps
       its ``BUFx4f`` and one inverter free.
     - ``make metal-paths`` in the candidate run, record *Metal-only ECO 2 on release 2.1*
