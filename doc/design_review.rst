LANNER-FBC design review
========================

The plan was reviewed before design work, against the requirements and the plan alone, by working concrete cases through it. R1 to R11 are its findings with the fix now in the LANNER-FBC specification, or the reason for none. R12 to R14 were found while the specification was written and have not been through a review.

Tests are runs of the testbench, selected by ``+test=NAME``. The status gives the last result. Bench rows come from the sign-off's bench check on the frozen RTL, and layout rows from the whole sign-off run ``so-full2`` on layout ``route-5`` (commit ff8a899's configuration).

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 19 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Group g-1 holds three fails and group g one, ``rec_ready`` high. With a single labeled buffer and a stall that holds reads already issued, g's record is taken 11 cycles after its last read, or 72 behind a full line word.
     - serious
     - Two labeled buffers (three or four slots as built, see R13), the record formatted straight into the output register (taken at t+8), and a stall that holds back the read completing a group's window while the records ahead would break the limit. Only ``rec_ready`` low holds the pipeline.
     - ``+test=workload``, ``FIGURE record_latency`` at most 10 over every group. ``+test=dense`` with a cluster, a block and a full line word just before a single, and with a row group full across a pass's columns (536 fails in pass 7) just before a single in the next group.
     - passed
   * - R2
     - 64 positions a pass reach 509 columns, so a single at row 0, column 511 gives no record.
     - serious
     - 67 positions a lane, the last three used in pass 7 only. Buffers and find-first-and-clear are ``LANES`` x 67.
     - ``+test=edges`` with singles in columns 508 to 511 of rows 0, 255 and 511 and a line on column 511
     - passed
   * - R3
     - ``rec_ready`` of 1, 1, 0, 1, 1 on five edges with a registered ready. The output stage acts on the ready of the edge before, so one record is skipped, the next is taken twice, and the class counters disagree.
     - serious
     - ``rec_ready`` is not registered. It drives the output register's load enable and the FIFO pop directly, with 3.30 ns left.
     - ``+test=backpressure`` with random and single-cycle drops, every record once and in order, counters read back. Sign-off ``timing`` for the path.
     - bench passed; ``slack`` failed in ``so-full2`` on hold at one bank's mask input only, and the ``rec_ready`` paths met setup
   * - R4
     - ``fail_ready`` is still high in the cycle after the end-of-capture beat. The beat taken there is ORed into the closing tile, labeled with it and then cleared.
     - serious
     - That beat waits in the skid queue and is captured into the next tile after the clear.
     - ``+test=eoc`` with a valid beat of the next tile right after the end-of-capture beat, whose fail appears once, in the second tile. The beat waits until ``CTRL.start`` while the tile and the map are rewritten, and is captured with the new settings. Beats offered during and after the clear that follows ``rst_n`` wait for ``CTRL.start`` too.
     - passed
   * - R5
     - A threshold write is performed and acknowledged in ``clk``, and ``rst_n`` asserts 25 ns later. The acknowledge already in the ``reg_clk`` synchronizer reaches the port during the reset, for a write that the reset has undone.
     - serious
     - The core reset reaches ``reg_clk`` as data and blocks the rise of ``reg_ack`` for a write that the reset has undone. The held request is served after the release. R17 replaced the first fix, which cleared ``reg_ack`` and the acknowledge synchronizer asynchronously.
     - ``+test=ack_sweep``, ``rst_n`` from 0 to 100 ns after ``reg_req`` in 1 ns steps, with the written value judged by the ``reg_clk`` edge on which the acknowledge rose, and ``+test=resets``. Every run checks that ``reg_ack`` and ``reg_rdata`` change only on rising ``reg_clk`` edges.
     - passed
   * - R6
     - The 1P banks have vertical Metal4 supply pins at 11.24 um pitch. Turned, these run horizontally along the horizontal Metal5 straps, which then join them only by chance.
     - serious
     - At least three TopMetal1 straps cross each turned bank and reach its Metal4 pins with stacked vias. Metal5 straps serve the cells and the unturned 2P macros.
     - sign-off ``grid``, and ``ir`` with the scan workload's activity, and the floorplan check
     - floorplan check, ``grid`` and ``ir`` passed (``so-full2``, drop 0.066%)
   * - R7
     - With one buffer a group of k fails costs k read cycles, so 200 singles and 150 pairs in separate groups take 662 read cycles instead of 512.
     - serious
     - Second labeled buffer, groups without fails take no buffer cycle, and reads stall only while records are really backed up (R1).
     - ``+test=workload``, ``FIGURE tile_scan_cycles`` on the throughput tile with pairs, goal ``scan_lane_cycles`` at most 4,300
     - passed
   * - R8
     - Beats of (row 0, column 100) with (row 2, column 100) hit banks 0 and 2 but one even-row table, so lane 1 waits every beat and the rate is 1 fail a cycle. Random fails give about 1.14.
     - serious
     - No change to the memories, which the requirements fix. A 2P table does one read-modify-write a cycle, so no queue lifts such a stream. The specification counts the tables as banks and states the rates. Sequential addresses run at 2 a cycle.
     - ``+test=workload``, ``FIGURE capture_rate`` at least 1.95 on a conflict-free burst of 1,000 fails. ``+test=conflicts`` for the one-cycle wait on same-bank and same-table beats, with no fail lost or doubled.
     - passed
   * - R9
     - ``reg_rst_n`` clears the front end's address, data and write enable while the core samples them, so a write can land at a half-cleared address.
     - minor
     - These registers have no reset. Only the request and acknowledge registers have.
     - ``+test=regrst_sweep``, ``reg_rst_n`` at each cycle offset of a write, no register but the addressed one changes, also with ``reg_req`` held through the reset over zeros or over another register's write, and ``+test=resets``
     - passed
   * - R10
     - In functional mode the stitched ``scan_out`` carries the last flop of its chain, while the RTL drives 0, so equivalence fails.
     - minor
     - No change. The scan ports are listed as inserted ports in the sign-off configuration, and the scan outputs are removed from both sides of the equivalence job.
     - sign-off ``rtl`` and ``equiv`` on the routed netlist
     - ``rtl`` and ``equiv`` passed on the routed netlist (``so-full2``)
   * - R11
     - The claim was that the record output has 7.843 - 4.3 - 0.24 = 3.30 ns from the clock pin, less 3.0 ns of insertion delay.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels. The record port registers must lie within the sign-off's port skew of that mean.
     - sign-off ``timing`` (``sdc``, ``clocks``, ``slack``) on the routed block
     - ``sdc`` and ``clocks`` passed, ``slack`` failed on hold at one bank's mask input (``so-full2``)

Found after the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 19 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R12
     - Group 62 holds three fails and group 63 one, in one pass, ``rec_ready`` high. Both count their latency from the read of group 63, and group 63 is labeled one slot later behind group 62's records, so its first record is taken 11 cycles after that read. No stall separates the two groups.
     - serious
     - Each pass reads word {63, p} a second time in a 65th slot, labels group 63 in that slot and counts its latency from that read. The stall rule holds the read back until group 62's records allow. The window keeps group 63's rows from the first read, which returned the same word, since nothing writes the banks during a scan. A tile then takes 520 read cycles at 8 lanes, and the product with the lanes is 4,160, within the goal of 4,300. The change to the architecture has not been through the same review.
     - ``+test=dense`` with three fails in rows 496 to 503 and one in rows 504 to 511 of one pass, and with rows 496 to 503 full across the columns of passes 0, 3 and 7
     - passed
   * - R13
     - Groups g-2, g-1 and g hold 3, 1 and 1 fails and are read back to back. The latency rule alone stalls nothing, but both buffers are still held when g reaches them, so g waits inside the pipeline with ``rec_ready`` high.
     - serious
     - Three labeled slots at 8 lanes and four at 4 lanes in place of two, so that every group the latency rule lets through finds a slot (LANNER-FBC specification, "Stall rule").
     - ``+test=dense`` with that sequence
     - passed
   * - R14
     - TopMetal1 straps at an even pitch over a turned bank, for example 40, 100 and 160 um from its pin edge, miss the 64 of its 68 VDD pins that end 38.8 um from that edge. The macro joins its VDD pins inside, so the grid check would still pass while the periphery is fed through four pins.
     - minor
     - Straps are placed by band from the macro's pin shapes, with a VDD strap within 38.8 um of the pin edge of every bank and in the 47.0 um band of every 2P macro (LANNER-FBC specification, "Power grid").
     - sign-off ``ir`` and the floorplan check
     - floorplan check and ``ir`` passed (``so-full2``)

Cases of the second review
--------------------------

A second reading of the plan, with nothing run, raised five cases. R15 to R19 are those that held for the plan, with what the design does now. The bench rows passed in the sign-off's bench check on commit 37b8b41, the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 19 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R15
     - The beat behind the end of capture belongs to tile 6 while tile 5 is active. It waits in the skid queue through the scan and the clear, during which a write of ``TILE`` is ignored, and then enters capture at once under tile 5 and is dropped. After ``rst_n`` the first fails are likewise taken under the default map and tile.
     - serious
     - ``CTRL.start``, cleared by ``rst_n`` and by the edge that takes the end-of-capture beat. Until the host sets it after the clear, ``fail_ready`` stays low and the skid queue holds its beat, and configuration writes are taken once the clear has ended (LANNER-FBC specification, "Capture" and "Resets and configuration").
     - ``+test=eoc`` with the next tile's beat right behind the end of capture and a new ``TILE`` and map written before ``CTRL.start``. ``+test=resets`` with beats offered through and after the clear that follows ``rst_n``. Every run fails a beat taken while ``CTRL.start`` is clear.
     - passed
   * - R16
     - Row groups 62 and 63 complete their windows on the same read, so with three fails in group 62 the first record of group 63 is taken 11 cycles after that read.
     - serious
     - Already handled as R12: each pass reads word {63, p} a second time in a 65th slot, from which group 63 is labeled and timed.
     - as R12
     - passed
   * - R17
     - ``rst_n`` clears ``reg_ack`` and the acknowledge synchronizer asynchronously, so ``reg_ack`` can fall inside the set-up and hold window of the host's ``reg_clk`` registers.
     - serious
     - No ``reg_clk`` flop is cleared by ``rst_n``. A ``clk`` flop that the core reset clears crosses into ``reg_clk`` as data through a two-flop synchronizer, and only blocks the rise of ``reg_ack``, which falls on a ``reg_clk`` edge after ``reg_req`` falls (LANNER-FBC interface, "Crossings and resets"). The sign-off's crossing check lists this path as a synchronizer.
     - Every run fails a change of ``reg_ack`` or ``reg_rdata`` away from a rising ``reg_clk`` edge. ``+test=ack_sweep`` with ``rst_n`` from 0 to 100 ns after ``reg_req``.
     - passed
   * - R18
     - ``reg_rst_n`` resets the host, whose address and data go to zero, while the core samples the front end's address, data and write enable. Those registers have no reset but are still clocked, so they can load the zeros inside the core's capture window and the core writes a mixed value.
     - serious
     - The front end loads address, data and write enable only on the edge that raises its request register, and holds them at all other times, in reset too.
     - ``+test=regrst_sweep``, ``reg_rst_n`` at each cycle offset of a write with the bus changed during the reset: no register but the addressed one changes
     - passed
   * - R19
     - The read that completes group g+1 goes out two edges after the read of group g. Stopping it needs group g's fail count, over 8 x 67 positions, the queue comparison and the return to eight bank enables in one cycle, which the budgets do not carry.
     - serious
     - Already handled in function: the count taken in the cycle after the read is capped at 7, and the stall rule errs on the side of a stall until the exact count arrives three edges later (LANNER-FBC specification, "Stall rule"). The loop from the bank output registers to the sequencer's lead register is a one-cycle path that the sign-off times. It was the block's worst setup path in runs ``route-2`` to ``route-4``, 0.12 to 0.31 ns short in the flow's extraction. In ``route-5`` every setup path is met, by 0.104 ns in the flow's extraction and by 0.58 ns in the sign-off's slack check (run ``so-quick5``).
     - ``+test=dense`` with a row group full across the columns of pass 7 just before a single in the next group. Sign-off ``slack`` on the routed block.
     - passed

Cases of the third review
-------------------------

A fresh reading of the LANNER-FBC specification and interface alone, after the architecture changes of R12, R13 and R15 to R19, raised five cases, R20 to R24. Each was then run against the frozen RTL in a testbench run of its own. R25 and R26 came from the testbench that times every record at the port against the stall rule. The runs of this section are made by the bench targets beside the sign-off's twelve, and passed in Verilator on commit ddedab7.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 19 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R20
     - The host raises ``reg_req`` on the edge after ``reg_ack`` falls. The acknowledge synchronizer still shows the previous access's acknowledge for two edges, so the documents let the new request be acknowledged with the old data.
     - serious
     - Documents only. The front end takes a new request only on an edge where the synchronized acknowledge is low. The interface now says so and gives 5 to 7 cycles to the acknowledge and 7 to 9 between back-to-back accesses.
     - ``+test=back_to_back``, 500 accesses with the next request one or two edges after ``reg_ack`` falls, each read checked
     - passed
   * - R21
     - Group 10 of pass 1 holds 24 fails in columns 61 to 63, which come from the edge buffer, and groups 11 to 13 one each. A fail count taken from the bank word alone reads 0, lets three reads through and fills every labeled slot.
     - serious
     - Documents only. The count covers exactly the pass's labeled columns, edge buffer included, and a capped count holds the next read until the exact one arrives (LANNER-FBC specification, "Stall rule").
     - ``+test=stall_estimate``, the case and variants in passes 0 to 7, group 62 and 63, and 7 and 8 fails either side of the cap
     - passed
   * - R22
     - At 4 lanes the specification took the last four rows of a group one cycle after the first four (taken at t+9), the interface at t+8, and the stall rule as written could never issue a read for a group whose fails all lie in its last four rows.
     - serious
     - Documents only. Both halves are timed from the read of group g+1 and taken at t+7 and t+8, as the interface said; the specification now says the same.
     - ``+test=half_latency``, single fails in each half of groups 0, 1 and 20 and one fail in rows 4 to 7 of every group
     - passed
   * - R23
     - The interface's rule for entering capture (a waiting beat, the clear finished, ``CTRL.start`` set since the clear) let the beat taken after the end-of-capture beat into the closing tile.
     - serious
     - Documents only. The way into capture closes when the end-of-capture beat enters and opens after the next clear with ``CTRL.start`` set after that beat. The interface now says so, with a start written in the drain and on the end-of-capture edge.
     - ``+test=eoc_start``, start written from 18 edges before to 14 after the end-of-capture beat, and ``rst_n`` with a held beat
     - passed
   * - R24
     - A read is acknowledged in the core and ``rst_n`` falls while the acknowledge crosses. The acknowledge rises on the next edges, but the reset has cleared the core's read data, so the host gets zero.
     - serious
     - The core's read data register has no reset, so it holds the data through the reset (commit ddedab7, the one RTL change after freeze). 18 of 18 reads acknowledged on the first edges after ``rst_n`` fell returned zero before the change and none after.
     - ``+test=ack_rdata``, 241 reads around a core reset
     - passed
   * - R25
     - With four fails in rows 0 to 3 before a group of one, the specification's stall rule holds the read for two cycles of reserve, while the 1.0 engine issues it once the first record would be taken by t+10.
     - minor
     - Fixed in release 1.1 (LANNER-FBC specification, "Release 1.1"): a read that completes a group with fails waits until the lead is at most 5. 1.0 met the latency limit and the scan goal, and kept the rule as a listed miss.
     - ``+test=stall_reserve``, five tiles at and one below the reserve in either half, and group 62 and 63 before group 0 of the next pass; ``+test=stall_rule``
     - passed on 1.1 at 4 and 8 lanes, failed on 1.0 (record eco-1)
   * - R26
     - The 1.0 engine holds back reads that complete a group without fails while records are backed up (1,160 cycles against 1,040 on one tile of ``stall_backlog``).
     - minor
     - Fixed in release 1.1 at 4 lanes, where such a read goes at once. At 8 lanes see R27.
     - ``+test=stall_backlog``, four tiles of empty groups behind a backlog, one of them across a pass boundary
     - passed on 1.1 at 4 and 8 lanes, failed on 1.0 (record eco-1)

Cases of the review of release 1.1
----------------------------------

A fresh reading of the specification's stall rule, the interface and the RTL patch of release 1.1 alone worked ordinary tiles, backlogs with ``rec_ready`` low and high, pass boundaries, ``rst_n`` in mid-scan and the reserve arithmetic at 4 and 8 lanes, and raised one serious fault, R27, at 8 lanes. At 4 lanes, the release's setting, it found none. Its minor points were all in documents (the stall rule's paragraph on 1.0, the scan rate sentence of the interface, a comment of the patch, R25 and R26 here) and are mended.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 19 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R27
     - At 8 lanes the read that completes group g is decided while g's own word is still on its way to the output registers, so a group without fails behind a backlog waits one cycle. On the throughput tile every group of two fails followed by an empty group costs a cycle: 584 scan cycles, 584 x 8 = 4,672 against the goal of 4,300. A longer backlog before a run of empty groups lets only every other read through.
     - serious at 8 lanes
     - None in release 1.1, which is built at 4 lanes, where the count is in the output registers in time and the throughput tile takes 1,040 cycles. The next implementation at 8 lanes needs each word's fail presence before its read, such as a flag per bitmap word set by the capture unit. The testbench's plan at 8 lanes holds the same one-cycle wait, so only the throughput tile's scan cycles show the fault.
     - ``+test=workload`` at 8 lanes (``make eco-lanes8``), a listed miss there
     - failing at 8 lanes, listed (record eco-1)

Cases of the review of release 2.0
----------------------------------

A reading of 2.0's specification and interface alone, without its RTL, raised five findings against the clock gates and the edge buffer's read enable and three minor points. Every row below was run on 2.0's RTL of commit d15cb39, and again with the register port of commit e5fc9a7, beside 1.2's RTL in one simulation (``make check-lp-lockstep``), where both take the same stimulus and every output of 2.0 must equal 1.2's on every ``clk`` and ``reg_clk`` edge, unknowns included. Its directed run holds one group of tiles for each finding, and two runs of 100 random tiles each add random fail sets, thresholds, maps, ``rec_ready`` patterns, register traffic beside the tiles and core resets. ``rst_n`` is pulsed only while no register access is in flight, because from e5fc9a7 2.0's register port answers a core reset during an access differently from 1.2's, on purpose. The runs compared 1,550,483 ``clk`` cycles and 608,099 ``reg_clk`` cycles with no difference, and ``make check-lp-lockstep-bad`` reports a difference for the record unit's broken gate enable. The figures of activity below are counted inside 2.0 in the directed run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 19 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R28
     - The window's 56 per-bank fail-count flops sit behind the ``window_shift`` gates, so a count could miss a load when fails land in a bank while the window does not shift.
     - serious
     - None needed. The bank and edge output registers load only on the edge after a read, and ``window_shift`` is high from that edge until the advancing edge that copies them, so a count's input changes only while its gate is open.
     - ``make check-lp-lockstep``, directed tiles ``window_counts_high``, ``window_counts_bursts`` and ``window_counts_random``, with 0 to 8 fails in every bank row of the chosen groups in passes 0-1, 1-2 and 6-7, and the random runs
     - no difference. The counts loaded a nonzero value 2,942 times and never held while the bank registers showed another count
   * - R29
     - The gate enables of the class counters and the record FIFO depend on ``rec_ready``, a port.
     - serious
     - None needed. ``rec_ready`` reaches these enables only through registers loaded on the edge that samples it: the class counters' through the registered take, the FIFO entries' through ``advance`` and the pick. Each enable is its register's own load condition.
     - ``make check-lp-lockstep``, directed tiles ``ready_toggle`` (every cycle), ``ready_long_low`` (low for 200 to 3,000 cycles), ``ready_drop_on_present`` and ``ready_drop_on_present_groups`` (low on the edge after each new record is presented, for 1 to 4 cycles), and six ``rec_ready`` modes in the random runs
     - no difference
   * - R30
     - A labeled buffer shifts when nothing is above it, and a label is tagged while ``rec_ready`` is low.
     - serious
     - None needed. A buffer takes the one above only when that one is occupied, and the tag loads with the fill, both inside the gate's enable.
     - ``make check-lp-lockstep``, directed tiles ``label_high``, ``label_bursts``, ``label_long_low``, ``label_drop_on_present``, ``label_halves_toggle`` and ``label_halves_bursts``, with one to five records in each group and both halves of every group labeled
     - no difference. With ``rec_ready`` low, 736 shifts had the head alone, 673 had one buffer above it and 1,318 labels were loaded and tagged. Shifts with three or four buffers occupied and ``rec_ready`` low were not reached
   * - R31
     - The line flag gate's enable changes on the edge that sets the flag, so the flag could miss its update.
     - serious
     - None needed. The enable is the threshold compare of the table's first forwarding stage, from registers, and is high through the cycle that ends on the edge that sets the flag.
     - ``make check-lp-lockstep``, directed tiles ``line_row_16``, ``line_row_16_gap1``, ``line_row_16_gap3``, ``line_row_17``, ``line_row_2``, ``line_column_16``, ``line_column_16_gap2`` and ``line_column_3``: eight beats of two fails in row 100 (or column 100), then a ninth beat after 0 to 3 idle cycles, at thresholds 2, 3, 16 and 17
     - no difference
   * - R32
     - The edge buffer's port A is enabled only where a read can be issued, so an edge read on the first or last cycle that the enable allows could return a stale word.
     - serious
     - None needed. Every bitmap read of passes 1 to 7 had the port enabled, and a cycle with the port enabled and no read only moves the macro's output, which is used after a read alone.
     - ``make check-lp-lockstep``, directed tiles ``edge_high``, ``edge_random`` and ``edge_bursts``: fails in the eight columns on each side of every pass boundary, in rows 0 to 15 and 496 to 511, in columns 500 to 511 and on rows 0, 7, 8, 503, 504 and 511
     - no difference. 11,375 reads had the port enabled and none of passes 1 to 7 lacked it; the port was enabled without a read in 17,200 cycles, and 1,277 reads followed such a cycle
   * - R33
     - The window's gates have no term that opens them during reset, so 2.0 could leave unknown state behind a reset held from time zero.
     - minor
     - None in the RTL. The window's rows are unknown until the first ``clk`` edge of the reset and are reset on it, because the gated clock rises from unknown. A simulator that keeps a gated clock low while its enable is unknown would leave them unknown until the first read of the scan. A reset term in the window's enables would remove that dependence.
     - ``make check-lp-reset-x``: both releases from both resets low at time zero, every signal dumped after the clear. ``make check-lp-reset-x-bad`` finds record FIFO entries without their reset
     - passed: no unknown output, and the 94 unknown signals of 2.0 after the clear are unknown in 1.2 too (outputs of SRAM words never read). One simulator only
   * - R34
     - The specification's power plan gives 569 configuration flops behind the register file's gate, and the RTL has 566.
     - minor
     - The specification's figure should read 566. Run record power-1 counted every register of ``u_regs`` named ``cfg_*``, which includes ``CTRL.enable``, ``CTRL.start`` and ``STATUS.cfg_error``, and these stay on ``clk``. The estimate moves from 4.31 to 4.28 mW.
     - flops counted by their clock net in 2.0's synthesized netlist of commit d15cb39's RTL: 62 behind the configuration gate, 4 x 126 behind the map gates, 32 behind the read data gate
     - 566 configuration flops, 598 behind the six gates; the specification is not changed here
   * - R35
     - Scan shift crosses from one gated subtree to another, and a flop behind a gate can see a later clock than the next flop on its chain, which is a hold risk in shift.
     - minor
     - A layout matter. The sign-off's slack group times hold in mode shift, where ``scan_en`` is held high and every gate is open, on the routed layout with its extraction. The check is the hold slack at the fast corner of the chain paths whose two flops sit behind different gates, or one behind a gate and one on the free tree.
     - not run here. LANNER-FBC, section Status, gives run ``so-lp-3``'s worst hold as +0.078 ns at fast; its split by mode and by subtree was not read
     - open
   * - R36
     - Sign-off survivors 5 (the test enable of the last lane's gate for next rows 4-6 inverted, so the gate is always open in functional mode) and 105 (``clear_kick`` set by the end of the scan with the end-of-tile record taken, in any state).
     - minor
     - None can be caught at the ports. Behind gate 5 the copies load the bank and edge output registers, which change only while ``window_shift`` is high (R28), so an open gate reloads the value they hold. Mutant 105 differs only when the end-of-tile record is taken outside the scan state, which cannot happen, since the state leaves the scan on that take and no second end-of-tile record follows. Mutant 5 shows only in shift, on the stitched netlist, where ``check-gate-test-enable`` and ``scan-shift-final`` judge the test enables.
     - ``make lp-lockstep-case`` with the two hand-made mutants of the test cases, ``lp_mutant5`` and ``lp_mutant105``, the whole lockstep each, which also counts both conditions inside 2.0
     - no difference for either; neither condition occurred. No extra bench
