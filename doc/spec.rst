LANNER-FBC specification
========================

LANNER-FBC maps the fails of a memory tester into a 512 x 512 bitmap tile and, once the capture of a tile ends, labels every fail bit by the pattern of fails around it. It is one flat block in IHP SG13G2, clocked at 127.5 MHz, with 14 SRAM macros and about 105,000 cells. Four of these engines sit in the tester's fail-processing ASIC, one for each pair of DUT sites.

The ports, the registers, the record format and order, the outcome of every conflict and the effect of each reset are given in the LANNER-FBC interface and are not repeated here.

Function
--------

A beat on the fail bus carries up to two fails. Each fail is a 32-bit logical address and a 4-bit DQ index. Two descramblers, one for each lane, apply the programmable bit permutation and XOR map and produce tile, row and column. A fail of another tile than the active one is counted and dropped. The capture unit ORs every other fail into the bitmap and increments the fail count of its row and of its column. When a count reaches its line threshold, a line flag is set for that row or column.

The beat with the end-of-capture marker closes the tile. The scan engine then reads the bitmap in column-word passes and builds a window of rows around every row group. Each lane counts the fails under the 3x3, 5x5 and 8x8 masks at each of its positions and labels every fail bit single, pair, cluster, block or line. The record unit sends one 64-bit record for every labeled bit in scan order, then an end-of-tile record, and keeps a counter per class. The bitmap, the count tables and the flags are then cleared, and the next tile starts when the host sets the start bit.

A host programs the map, the active tile and the thresholds, starts each tile and reads the counters through a request/acknowledge port in its own clock.

Units
-----

``LANES`` in ``fbc_pkg`` sets the number of lanes, which is 8 in the plan and may be 4.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Unit
     - Module
     - Instances
     - Contents
   * - fail input
     - ``fbc_fail_in``
     - 1
     - port registers forming a two-entry skid queue, so that ``fail_ready`` can leave a register, and the start gate of a tile
   * - descrambler
     - ``fbc_descrambler``
     - 2
     - 36-bit input word (address and DQ), permutation select, XOR map and inversion per output bit, registered tile (18 bits), row (9) and column (9), with one set of map registers for both
   * - capture
     - ``fbc_capture``
     - 1
     - active-tile check, drop counter, conflict detection and split of a beat, masked bank writes and count increments
   * - count tables
     - ``fbc_count``
     - 1
     - four 2P 256x16 tables (even rows, odd rows, even columns, odd columns), read-modify-write with forwarding, 512 row and 512 column line flags
   * - bitmap bank
     - ``fbc_bank``
     - 8
     - 1P 512x64 macro, selection of clear, write and read, output register beside the macro
   * - scan sequencer
     - ``fbc_scan_ctrl``
     - 1
     - tile states, passes and row groups, read stalls, edge buffer addresses, clear, clock enables
   * - window
     - ``fbc_window``
     - 1
     - rows of the current and previous row groups, left context from the edge buffer (two 2P 256x32)
   * - lane
     - ``fbc_lane``
     - ``LANES``
     - mask counts and class at 67 positions of one row, in three stages
   * - record
     - ``fbc_record``
     - 1
     - labeled slot buffers (three at 8 lanes, four at 4), find-first-and-clear, record format, four-entry FIFO, output register, class counters, latency measurement
   * - registers
     - ``fbc_regs``, ``fbc_regport``
     - 1 each
     - register file in ``clk``, front end and crossing in ``reg_clk``
   * - wrappers
     - ``fbc_sram_1p``, ``fbc_sram_2p``, ``fbc_clock_gate``, ``fbc_sync``, ``fbc_reset_sync``
     -
     - SRAM macros, the kit's clock gate ``sg13g2_slgcp_1``, two-flop synchronizers, reset synchronizers

Cycle plan
----------

Capture
~~~~~~~

A beat leaves the skid queue when the capture unit is ready, and the descramblers register its coordinates on that edge. In the next cycle the capture unit checks the tile, detects conflicts and registers the bank writes and count increments. A bank write is one masked write with DIN all ones and the fail's bit set in BM, so the OR needs no read. Two fails of one word go in one write with both bits set.

Each count table does one read-modify-write a cycle. Port A reads, DOUT is registered before the add because of the 2P read time, and port B writes the sum. Every update still in flight is forwarded to a later update of the same entry, so increments of one entry on consecutive cycles all count. Counts saturate at 65,535. A count that reaches its threshold sets its flag in the same update, so the scan reads 1,024 flag bits and never the tables.

``fail_ready`` leaves a register, so it is still high in the cycle after the end-of-capture beat is taken. A beat taken in that cycle stays in the skid queue and is released only after the clear and once ``CTRL.start`` is set, as the first beat of the next tile. The edge that takes the end-of-capture beat clears ``CTRL.start``. A flag set when ``CTRL.start`` is first seen after the clear keeps the way into capture open until the end-of-capture beat has entered, so the beats queued ahead of it are not held. The scan starts when the capture unit and the count tables are idle and the last bank write has landed.

Scan
~~~~

The scan makes 8 passes, one per column word p = 0 to 7, and each pass visits the 64 row groups g = 0 to 63 of eight rows in ascending order. A read of word {g, p} in all eight banks gives rows 8g to 8g+7 and columns 64p to 64p+63. The edge buffer is read in the same cycle, so its word reaches the window with the bank words.

The 8x8 mask covers rows r-4 to r+3 and columns c-4 to c+3, and the 3x3 and 5x5 masks are centered. Row group g therefore needs rows 8g-4 to 8g+10, which is the last four rows of group g-1, its own rows and the first three of group g+1. The window keeps the last four rows of the previous group, and group g is labeled in the slot of the read of group g+1. Rows and columns outside the tile read as zero.

Pass p labels columns 64p-3 to 64p+60, which is 64 positions in each row. Pass 7 also labels columns 509 to 511, since nothing lies right of them, so each lane has 67 positions and the last three are used in pass 7 only. The left context of pass p, columns 64p-7 to 64p-1, comes from the edge buffer (see Memories). Every column of the tile is labeled in exactly one pass.

The lane stages are horizontal sums, vertical sums, and compare and classify. Lanes that need the same row share its horizontal sums. The latency of the first record of a row group, counted from the edge t that issues the last read its windows need, is:

========= ===========================================================
Edge      Stage
========= ===========================================================
t         bank and edge buffer read issued
t+1       bank and edge buffer output registers
t+2       window register
t+3       lane stage 1, horizontal sums
t+4       lane stage 2, vertical sums
t+5       lane stage 3, class, written into a labeled buffer
t+6       find-first-and-clear selects the first pending fail
t+7       record in the output register, ``rec_valid`` high
t+8       record taken with ``rec_ready`` high
========= ===========================================================

The limit is 10 cycles, so a group may wait two cycles behind records of earlier groups. At ``LANES`` = 4 a read slot is two cycles, and both halves of group g are timed from the read of group g+1. The first four rows are labeled one cycle earlier, so their first record is taken at t+7 and that of the last four rows at t+8 (LANNER-FBC design review, R22).

The find-first-and-clear takes the first pending fail of the older buffer in row-major order and clears it in one cycle, so the records of one group leave on consecutive edges. The record is formatted from the selected index straight into the output register, or into the FIFO while the output register is full. A group without fails takes no buffer cycle.

Stall rule
~~~~~~~~~~

The sequencer keeps a lead: the number of cycles until the last record known so far is picked, if ``rec_ready`` stays high. The fail count of each slot covers exactly the pass's labeled columns, 64p-3 to 64p+60 (to 64p+63 in pass 7, from 64p in pass 0), and is taken from the bank and edge-buffer output registers in the cycle after the read, capped at 7, and corrected by the exact count three edges later. A capped count holds the next read until the exact count has arrived, so every decision in between errs on the side of a stall (R21). A read that completes the window of group g is issued only when group g's first record would be picked by t+6 and so taken by t+8, which leaves the two cycles of the limit for the rounding of the cap and for the slot of the other half of a group at 4 lanes. The record FIFO must also be empty. A read that completes a group without fails waits for neither. At 4 lanes the group's count is in the output registers when that read is decided, so the rule holds exactly. At 8 lanes the read that completes group g is decided in the cycle in which g's own word is still on its way to the output registers, so it is decided as if g had fails, and once the count shows none the read goes on the next edge (R27). Release 1.0 kept neither part of the rule (R25, R26, and Release 1.1 below).

The plan had two labeled buffers. With two, a run of groups of one record each behind a backlog of two could fill both buffers while a third group is already in the lanes, and that group would wait inside the pipeline with ``rec_ready`` high (LANNER-FBC design review, R13). We keep three labeled slots at 8 lanes and four at 4 lanes instead, which is enough for every group that the latency rule lets through. Stalls for the record rate therefore happen before a read is issued, and no group waits inside the pipeline while ``rec_ready`` is high.

When ``rec_ready`` is low, the FIFO fills, and once it could overflow the whole scan pipeline (reads, window, lanes and picks) is held by stopping the scan clock. The latency limit does not apply to a group that waited on ``rec_ready``. A record format that needs a count table read would not fit in this chain.

Pass boundaries
~~~~~~~~~~~~~~~

Group 62 completes its window with the read of group 63, and group 63 needs no further rows, because rows 512 to 514 lie outside the tile. If both groups counted their latency from that one read, group 63 would be labeled behind every record of group 62, and with three or more records in group 62 its first record would be taken 11 or more cycles after the read. No stall could separate them (LANNER-FBC design review, R12).

Each pass therefore reads word {63, p} a second time, in a 65th slot after the read of group 63, and group 63 is labeled in that slot and time-stamped with that read. The stall rule holds the second read back like any other read that completes a window, so it waits until the records of group 62 allow it. The banks are not written during a scan, so the second read returns the word that the window already holds. The window keeps group 63's rows from the first read and puts zeros in place of the second read's word, as for any rows below the tile. The second read writes nothing to the edge buffer. Group 0 of the next pass needs no rows above the tile, which read as zero.

Scan rate and clear
~~~~~~~~~~~~~~~~~~~

The scan issues one read a cycle at 8 lanes and one every two cycles at 4 lanes. A pass takes 65 reads, so a tile takes 8 x 65 = 520 read cycles at 8 lanes and 1,040 at 4 lanes, plus stalls. The sign-off goal on the product of ``FIGURE tile_scan_cycles`` and ``FIGURE lanes`` is 4,300. Without stalls the product is 520 x 8 = 4,160 at 8 lanes and 1,040 x 4 = 4,160 at 4 lanes, which leaves 17 cycles for stalls at 8 lanes and 35 at 4. The throughput tile has at most two fails in a group and none in adjacent groups, so at 4 lanes it needs no stall. At 8 lanes each group of two fails that is followed by a group without fails holds one read for a cycle (R27), which adds 64 cycles to the tile: 584 x 8 = 4,672, above the goal. The release is built at 4 lanes.

After the end-of-tile record has been taken, the sequencer clears the eight banks in 512 cycles (DIN zero, BM all ones), the four tables in 128 cycles with both ports writing, and the flags at once. The same clear runs after ``rst_n``, because the macros keep their contents through a reset.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 6 16 12 20 16

   * - Macro
     - Count
     - Size (um)
     - Area (um2 each)
     - Use
     - Ports used
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 784.48 x 191.34
     - 150,102
     - bitmap banks
     - one port, masked write or read
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 4
     - 419.95 x 136.97
     - 57,521
     - row and column counts, split by parity
     - A reads and B writes, both write in the clear
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 702.83 x 136.97
     - 96,267
     - edge buffer, side by side as one 64-bit word
     - A reads, B writes

Bitmap. Row r lies in bank r mod 8, at word {r[8:3], c[8:6]} and bit c[5:0]. A bank does one access a cycle, which is a clear, a capture write or a scan read, in that order of priority. They never coincide in normal operation, because capture, scan and clear take turns by tile state.

Count tables. The row counts are split by r[0] into two tables indexed by r[8:1], and the column counts by c[0] into two tables indexed by c[8:1]. The parity split puts adjacent rows and adjacent columns in different tables.

Edge buffer. Pass p writes its own columns 64p+57 to 64p+63 of each row group (7 columns of 8 rows, 56 of the 64 bits) at address {p[0], g}, and reads the word that pass p-1 wrote at {~p[0], g}. A read and a write therefore never meet on one address, and only 128 of the 256 words are used. In pass 0 the window takes zeros in place of the word read, because the buffer still holds the last pass of the previous tile (or nothing defined after power-up) and is not cleared. The words written in pass 7 are never read.

Classification
--------------

A fail bit is labeled line when the flag of its row or its column is set, otherwise block, cluster, pair or single by its mask counts, in that order of priority. The exact rule, the class codes and the register fields are given in the LANNER-FBC interface, sections "Scan and classification" and "Registers". The defaults are:

===================== ======= ======================================
Threshold             Default Rule
===================== ======= ======================================
row line              16      row count at or above
column line           16      column count at or above
block                 12      8x8 count at or above
cluster               6       5x5 count at or above
cluster, fixed        3       3x3 count at or above
===================== ======= ======================================

A block or cluster threshold above 64 or 25 switches its rule off.

Conflicts and capture rates
---------------------------

The eight bitmap banks and the four count tables are all banks, each with one access a cycle. Two fails of one beat conflict when they need one bank at two different words, or one count table at two different entries. Lane 1 then waits one cycle and the beat takes two cycles of the capture unit. Two fails of one word share a write, and two increments of one entry are one increment of 2, so neither waits. The outcomes are listed in the LANNER-FBC interface, "Capture".

No queue can lift the rate of a stream whose fails keep hitting one table parity, since a 2P table does one read-modify-write a cycle. The resulting rates are:

* Sequential tester addresses paired from an even address put both fails of a beat in one bitmap word and in different column tables, and run at 2 fails a cycle. The testbench measures this stream as ``FIGURE capture_rate`` (goal at least 1.95). Paired from an odd address, 7 beats of every 256 join columns 64w+63 and 64w+64 of one row, which lie in one bank at different words, so that stream runs at 512/263, about 1.947 fails a cycle.
* Alternate-row patterns, such as (row 0, column 100) with (row 2, column 100), hit one row parity every beat and run at 1 fail a cycle.
* Random fails avoid a row table conflict with a probability of 1/2 + 1/512 and a column table conflict likewise, so a beat is free of conflicts with a probability of about 0.251 (a bank conflict always implies a row table conflict but for fails in one row). The rate is 2 / (2 - 0.251) = about 1.14 fails a cycle.

The input queue turns the slower rates into ``fail_ready`` low cycles.

Resets and configuration
------------------------

``rst_n`` alone returns the core to idle with default registers, ``CTRL.start`` clear and cleared counters, holds ``fail_ready`` and ``rec_valid`` low, and runs the clear after the release. ``fail_ready`` stays low after the clear until the host sets ``CTRL.start``, so no fail is taken with the default map before the host can write it.

No ``reg_clk`` flop is cleared by ``rst_n``, because ``rst_n`` is unrelated to ``reg_clk`` and could otherwise move ``reg_ack`` inside the host's setup and hold window. The core reset reaches the front end as data instead. A ``clk`` flop that the core reset clears crosses into ``reg_clk`` through a two-flop synchronizer, and ``reg_ack`` rises only on an edge where the synchronized acknowledge, the front end's request register and this synchronized core reset are all high. Once high, ``reg_ack`` falls on the first ``reg_clk`` edge where ``reg_req`` is low.

The synchronizer leaves a window. An acknowledge already crossing when ``rst_n`` falls can still rise on the first two ``reg_clk`` edges after the fall, or three if the fall meets an edge, so the window closes at most 60 ns after the fall. It belongs to an access performed before the reset, which the reset undoes. The reset clears the core's acknowledge at once, which lets the front end take the next request early, but not the core's request synchronizer nor the flag that marks the held request as performed (``core_done``), so the core still knows whether a request that it sees after the release was performed before it. Each request taken toggles a one-bit tag held beside the address, and the front end returns the tag of the last request that it answered through a two-flop synchronizer into ``clk``.

After the release the core serves a request not yet performed from the third ``clk`` edge, as before the reset. A request performed before the reset and still held is performed again from the twelfth ``clk`` edge after the release, since the reset undid it. By then at least 94 ns have passed since the fall, so an answer given in the window has crossed back, which takes at most three ``clk`` edges after the window closes. The core raises the acknowledge of this second access only if the returned tag shows that the front end has not answered the request. Every acknowledge that rises after the fall of ``rst_n`` therefore belongs to the request that the front end holds, and the core never reloads the read data that the window's acknowledge loads. The twelve edges hold for the two clock frequencies of this design.

``reg_rst_n`` alone clears the front end and holds ``reg_ack`` low. The core sees the request fall and returns its side of the handshake to idle. The front end's address, data and write-enable registers have no reset. They load only on the ``reg_clk`` edge that takes a new request, which is the edge that raises the request register, never while the front-end reset is asserted, and hold at all other times. A host in reset may drive zeros while ``reg_req`` is still high, and a reset that lands while the core samples these registers therefore cannot produce a write to a half-cleared address. They reload no earlier than the third ``reg_clk`` edge after ``reg_rst_n`` falls, while the core drops a cut-off request and its acknowledge within four ``clk`` edges, which holds only while the ``clk`` period stays well below the ``reg_clk`` period.

A pulse on ``rst_n`` or ``reg_rst_n`` shorter than one ``clk`` period, even one that meets no clock edge, is a whole reset of its domain. The asynchronous assertion clears the domain's flops as the pulse falls, and the reset synchronizer releases them only on the second edge of the domain's clock after the pulse ends, so the domain stays in reset for at least one full cycle of its clock. The outcomes at the ports are those of a longer reset. After ``rst_n``, ``rec_valid`` and ``fail_ready`` fall with the pulse, the clear runs, and every register and counter reads its reset value. After ``reg_rst_n``, ``reg_ack`` falls with the pulse and a request in progress is dropped. The pulse must still meet the minimum reset pulse width of the kit's flops.

A configuration register is written only while ``STATUS.busy`` is clear. The map, the active tile and the thresholds are used by capture and scan throughout a tile, and a change in the middle would label one tile by two settings. A configuration write while busy is acknowledged, changes nothing and sets ``STATUS.cfg_error``. Counter writes and ``CTRL`` are accepted at any time.

The start bit lets the host set up each tile before it begins. The beat taken after the end-of-capture beat waits in the skid queue through the scan and the clear, while ``STATUS.busy`` keeps the host from changing ``TILE``. Without the start bit that beat would enter capture as soon as the clear ended and be compared with the old tile. With it, ``STATUS.busy`` clears at the end of the clear, the host writes the configuration and sets ``CTRL.start``, and the beat enters capture under the new setting. A host that keeps one configuration can set ``CTRL.start`` during the scan or the clear, and it takes effect on the edge after the clear ends. The outcomes seen at the ports are given in the LANNER-FBC interface, "Fail bus", "Registers" and "Crossings and resets".

Clocks and crossings
--------------------

=========== ========== =============================================================
Clock       Frequency  Use
=========== ========== =============================================================
``clk``     127.5 MHz  core, period 7.843 ns
``reg_clk`` 50 MHz     register front end, asynchronous to ``clk``
shift       25 MHz     both clock ports in scan shift, period 40 ns
=========== ========== =============================================================

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Signal
     - Direction
     - Scheme
   * - request
     - ``reg_clk`` to ``clk``
     - request register through a two-flop ``fbc_sync`` without reset, which follows the request through a core reset
   * - request tag
     - ``reg_clk`` to ``clk``
     - toggles on the ``reg_clk`` edge that raises the request register and is held with the address, so it is sampled as the address is
   * - answered tag
     - ``reg_clk`` to ``clk``
     - loaded with the request tag on the edge where ``reg_ack`` rises, through a two-flop ``fbc_sync`` reset by the core reset, and read by the core only from the twelfth ``clk`` edge after the release of the core reset
   * - address, data, write enable
     - ``reg_clk`` to ``clk``
     - held registers without reset, loaded only on the ``reg_clk`` edge that raises the request register and never while the front-end reset is asserted, and sampled by the core only after the synchronized request is seen
   * - acknowledge
     - ``clk`` to ``reg_clk``
     - two-flop ``fbc_sync``, then ``reg_ack``, which rises on an edge where the synchronized acknowledge, the front end's request register and the synchronized core reset are all high, and falls on the first edge where ``reg_req`` is low
   * - read data
     - ``clk`` to ``reg_clk``
     - loaded by the core only when it performs an access, and after a core reset no earlier than the twelfth ``clk`` edge after the release for a request that is still held, so it is stable for at least two ``clk`` cycles before the edge where ``reg_ack`` rises and ``reg_rdata`` loads it
   * - core reset
     - ``clk`` to ``reg_clk``
     - a ``clk`` flop that the core reset clears, through a two-flop ``fbc_sync`` reset by the front-end reset
   * - ``rst_n``
     - asynchronous
     - asserted asynchronously, released through ``fbc_reset_sync`` in ``clk``. It clears no ``reg_clk`` flop
   * - ``reg_rst_n``
     - asynchronous
     - asserted asynchronously, released through ``fbc_reset_sync`` in ``reg_clk``

The qualified signals are stable for at least two ``clk`` cycles before they are sampled, so their paths are bounded by a maximum delay of one ``clk`` period (7.843 ns) and need no other exception. In ``test_mode`` the reset synchronizers pass the reset ports through.

Clock gating
------------

Two unit-level gates sit behind ``fbc_clock_gate``, which holds ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable. ``clk_scan`` clocks the window and the lanes and runs from the first read to the end of the pipeline drain. ``clk_capture`` clocks the descramblers and stops during the scan. The capture unit stays on ``clk``, because it holds the drop counter, which a register write can clear at any time. Both enables come from registers in the sequencer. Synthesis adds gates for register banks with an enable.

Each bank's output register has a gate of its own, which opens on the edge after a read, because DOUT settles too late for a load-enable multiplexer.

From release 2.0 the RTL also gates the register groups that hold their value in nearly every cycle, with 61 more gates in front of 8,906 flops at 4 lanes. Every one is an ``fbc_clock_gate`` with ``scan_en`` on its test enable, so shift clocks every register. The rules are:

* A gated register keeps its own hold condition, so the gate's enable need only be high in every cycle in which the register can load a new value. The enable may be a superset of those cycles.
* The gate sits ahead of its registers in the tree, and its latch must see the enable before the rising edge there. Each enable therefore comes from registers through a few levels of logic. None comes from the find-first tree, the read decision or a port.
* A group has at least 16 flops and a gate at most about 300, split along the unit's structure, since the layout builds a tree behind each gate.
* The gates on ``clk`` also open from the core reset to the first edge after its release. A simulator applies an asynchronous reset that is low from time zero only on a clock edge, and some reset values are not zero. Each unit holds that condition in a register of its own, so the die-wide reset net stays off the enables.
* The window's gates sit behind the scan gate, on ``clk_scan``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 32 38

   * - Unit
     - Gates
     - Flops a gate
     - Registers behind each gate
     - Enable
   * - record
     - 4
     - 297
     - fail bits, count left and tag of one labeled buffer
     - the buffer takes the one above or the labeled slot, and for buffer 0 also a pick
   * - record
     - 16
     - 201
     - classes of one labeled buffer and lane
     - the buffer takes the one above or the labeled slot
   * - record
     - 4
     - 31
     - one record FIFO entry
     - a delivery at that entry's write address
   * - record
     - 6
     - 32
     - one class counter
     - its clear, or a taken record of its class
   * - count tables
     - 4
     - 256
     - line flags of one table
     - the flag clear, or an update in the table's first forwarding stage at or above the threshold
   * - capture
     - 8
     - 64
     - write mask of one bank
     - the bank's write enable register, or a beat in stage S1 with a lane on that bank
   * - registers
     - 1
     - 62
     - tile and thresholds
     - a register access
   * - registers
     - 4
     - 126
     - nine descrambler map entries
     - a register access
   * - registers
     - 1
     - 32
     - read data held for the crossing
     - a register access
   * - fail input
     - 2
     - 75
     - head beat, skid beat
     - ``fail_ready`` or a full skid entry for the head, ``fail_ready`` for the skid
   * - window
     - 8
     - 149
     - current row, next row and next row's fail count of one bank
     - ``window_shift``
   * - window
     - 3
     - 213, 284, 213
     - lane copies of next rows 0-2, and the last lane's copy of next rows 0-3 and 4-6
     - ``window_shift``

The labeled buffers, the FIFO entries and the class counters take exactly the conditions under which they load. The line flags are set only by an update that reaches its threshold. A bank's write mask is nonzero only beside its write enable, so it changes only on an edge that writes the bank or on the edge after one. The configuration registers load only on a register write, which is an access, and the map decode is left out of the enable because the address crosses from ``reg_clk``. A beat is taken only while ``fail_ready`` is high, and ``fail_valid`` is left out because it arrives late from the port. The bank and edge output registers load on the edge after a read, and ``window_shift`` is high from then until the advancing edge that copies them into the window, so every copy of the next rows loads only with ``window_shift``. At 8 lanes the previous rows and the last lane's copy have a gate each, with the same enable.

Test
----

Every flop is a scan flop. There are 16 chains in ``clk``, balanced within 1%, and one chain in ``reg_clk``. No chain mixes clocks, because the cell list has no lockup latch. The gated clocks are ``clk`` in shift, since ``scan_en`` opens their gates. Scan ports are declared in the RTL with the outputs tied low, and the chains are stitched by location after the first global placement. ``scan_en`` gets a buffer tree. In shift the SRAM enables are held low.

Floorplan and clocking
----------------------

Macros
~~~~~~

The macros are placed by the data flow. The bank row feeds one central window, the count tables sit beside the capture logic near the fail pins, and the edge buffer faces the window from the south.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro
     - Placement
   * - 1P 512x64, 8
     - along the north edge, turned so that the pin edge is vertical, in four facing pairs from x = 760 to 2,700 um. Each pair shares an 80 um pin channel that holds its two bank wrappers
   * - 2P 256x32, 2
     - side by side along the south edge, east of the register port, unturned and mirrored so that the pins face north toward the window
   * - 2P 256x16, 4
     - in the west band north of the fail pins, unturned, as two facing pairs that share a pin channel with the count pipelines

The fail input, the descramblers, capture and the count pipelines sit in the west band, the register port and the register file in the south-west. The window is in the center below the bank row with the lanes around it, and the record unit is at the east edge. Every SRAM signal pin lies on one edge of its macro on Metal2, and each pin edge faces its logic across at least 40 um of channel. A_DLY and B_DLY are tied to 1.

A pair of banks is 2 x 191.34 + 80 = 462.7 um wide, so four pairs take 1,850.7 um of the 1,940 um between x = 760 and 2,700, with about 30 um between pairs. The bank row reaches 784.5 um down from the north edge.

Pins
~~~~

===== ============================================================= ====
Edge  Ports                                                         Pins
===== ============================================================= ====
west  ``clk`` at the north end, ``rst_n``, fail bus                  79
east  record port                                                   66
south ``reg_clk``, ``reg_rst_n``, register port                      85
north ``test_mode``, ``scan_en``, scan chains, west of the bank row  36
===== ============================================================= ====

Clock tree
~~~~~~~~~~

``clk`` enters at the north-west corner. A root buffer at the pin drives a Metal5 trunk, at double width and spacing, to the centroid of the sinks, and a balanced tree runs from there. The insertion delay is at most 3.0 ns at the slow corner, and we aim at 2.5 ns. The skew is at most 0.6 ns over all sinks. Registers lie within a window of 0.35 ns around their mean arrival, and the SRAM clock pins arrive 0.2 to 0.3 ns before that mean. The widest spread is then 0.3 + 0.35 / 2 = 0.475 ns, inside the skew limit. The early SRAM clock gives the 1P read path room and eases the hold at the SRAM inputs. ``reg_clk`` enters on the south edge and drives a small local tree.

Power grid
~~~~~~~~~~

The grid has Metal1 rails along the rows, horizontal Metal5 straps and vertical TopMetal1 straps, which are the block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip. VDDARRAY is joined to VDD.

The 2P macros are unturned, so their vertical Metal4 supply pins are crossed by Metal5 straps. Most of their VDD pins (16 of 24 on the 256x16, 32 of 40 on the 256x32) end 47.0 um from the pin edge, and the VDDARRAY pins start at 53.4 um, so each macro needs a VDD strap in each of these bands.

The turned banks have horizontal Metal4 supply pins at 11.24 um pitch, which a Metal5 strap would only run along. At least three TopMetal1 straps cross each bank instead and reach its Metal4 pins with stacked vias. 64 of the 68 VDD pins of a bank end 38.8 um from the pin edge, and the VDDARRAY pins start at 45.5 um, so the straps over a bank include a VDD strap within 38.8 um of its pin edge, a VDD strap over the array and a VSS strap. The static drop is at most 3% on each rail. The block is one level, so the whole 3% is measured from its TopMetal1 pins.

Routing layers and wire values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal1 to TopMetal1 and clocks on Metal2 to TopMetal1. The global router offers 20% of the Metal1 tracks, 35% of Metal2, 50% of Metal3 and 85% of the layers above, since Metal1 carries the cells' pins and rails and Metal2 and Metal3 the pin access. Metal1 then takes the router's short hops between neighbouring cells, and TopMetal1 the long vertical runs that the router lifts over the Metal5 straps.

Timing is extracted as the sign-off extracts it: the kit's pattern rules at nominal, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner. The flow's estimates take a per-layer R and C table from the same extraction of this block. A layer's resistance and capacitance per um are the rise of each net's resistance and capacitance when the rules double that layer's, summed over the nets and divided by the layer's routed length, so every piece of wire counts and nothing is fitted. The table is derived from one layout and judged on the next, within 5% on every routing layer. A layer is judged only on at least 1,000 um of this block's own routed wire of default width, and a layer with less is a miss of the table.

Sizes and margins
-----------------

Macro area
~~~~~~~~~~

* 1P 512x64: 784.48 x 191.34 = 150,102 um2, and 8 x 150,102 = 1,200,819 um2.
* 2P 256x16: 419.95 x 136.97 = 57,521 um2, and 4 x 57,521 = 230,082 um2.
* 2P 256x32: 702.83 x 136.97 = 96,267 um2, and 2 x 96,267 = 192,533 um2.

The macros cover 1,623,435 um2, or 1.623 mm2. The first estimate of 1.5 mm2 took 0.04 and 0.06 mm2 for the two 2P macros.

Cells and outline
~~~~~~~~~~~~~~~~~

We estimate 105,000 cells at 8 lanes, most of them in the lanes, at about 18 um2 on average, which is 1.9 mm2. At 62% starting utilization the core is (1.623 + 1.9) / 0.62 = 5.68 mm2. A 1.4:1 rectangle of that area is sqrt(5.68 / 1.4) = 2.015 mm high and 1.4 x 2.015 = 2.821 mm wide.

The outline of about 2,820 x 2,015 um is a trial outline until RTL freeze. It is corrected from the first synthesis, and ``LANES`` is then set to the legal value nearest the planned size. The macros take 29% of the core, and the cells 47% of what remains.

Measured size
~~~~~~~~~~~~~

The first synthesis gave about 195,000 cells at 8 lanes and 127,500 at 4, against the 105,000 estimated. The lanes, the labeled slots of the record unit and the flops (every one a scan flop with a reset pin, at 64 um2) are larger than the estimate allowed. We set ``LANES`` to 4, the legal value nearest the plan, and correct the planned size to about 128,000 cells, or 2.0 mm2 of cells. The core then comes to (1.623 + 2.0) / 0.62 = 5.84 mm2, about 2,855 x 2,045 um. The counts per unit are in the run records (sizing-1).

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 37b8b41, which adds the start bit, the reset crossing into ``reg_clk`` and the held front-end registers of the second review. Its synthesis gives 126,289 cells, which take 2,318,707 um2 in the floorplan beside the 1,623,435 um2 of macros. At 62% starting utilization and 1.4:1 the core is fixed at 2,984.64 x 2,131.92 um (6,218 sites by 564 rows, 6.363 mm2), inside a die of 3,003.84 x 2,154.60 um (6.472 mm2). A later change to the RTL needs a reason from a report, a review or a failing test, and keeps this outline. One has been made: the core's read data register lost its reset (LANNER-FBC design review, R24, commit ddedab7). With it, and with the Liberty copies of the final flow, synthesis gives 126,942 cells.

Timing budgets
~~~~~~~~~~~~~~

The figures are for the slow corner with 5% OCV, a period of 7.843 ns and a setup uncertainty of 0.24 ns. Port budgets count from the mean clock arrival at the registers, so the insertion delay does not reduce them, and the port registers must lie within the sign-off's port skew of that mean.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Path
     - Arithmetic
     - Left
   * - 1P read to bank output register
     - clock to DOUT 6.42 ns, and 6.42 x 1.05 = 6.74 ns with OCV. 7.843 - 6.74 - 0.24 = 0.86 ns before the flop's setup
     - about 0.7 ns after a setup of 0.13 ns or more, plus 0.2 to 0.3 ns from the early SRAM clock. No logic, and the register beside the macro
   * - 2P read to register
     - clock to DOUT 5.07 to 5.25 ns, and 5.25 x 1.05 = 5.51 ns with OCV. 7.843 - 5.51 - 0.24 = 2.09 ns
     - registered before use
   * - SRAM input hold
     - 0.85 to 1.05 ns at slow and 0.32 to 0.41 ns at fast. With the SRAM clock at least 0.2 ns early, 1.05 - 0.2 = 0.85 ns and 0.41 - 0.2 = 0.21 ns remain
     - from clock to Q, wire and hold buffers
   * - bank output register to window
     - one cycle, up to 1.5 mm of wire
     - no logic
   * - fail bus inputs and ``fail_ready``
     - 3.1 ns outside, so 7.843 - 3.1 - 0.24 = 4.50 ns
     - about 4.2 ns after OCV and setup
   * - record output
     - 4.3 ns outside, so 7.843 - 4.3 - 0.24 = 3.30 ns for clock to Q and wire from the east edge register
     - 3.30 ns
   * - ``rec_ready``
     - 4.3 ns outside, used directly as the load enable of the output register and the FIFO pop
     - 3.30 ns before OCV and setup
   * - register port
     - 9 ns of 20 outside, each way, so 20 - 9 - 0.24 = 10.76 ns
     - 10.76 ns
   * - scan shift ports
     - 20 ns of 40, each way
     - 19.76 ns
   * - find-first-and-clear
     - one cycle over ``LANES`` x 67 bits, 536 at 8 lanes
     -

Release 1.1
-----------

Release 1.1 changes the scan sequencer alone, as a functional ECO on the routed layout of release 1.0, and the stall rule above is the rule of 1.1. The 1.0 engine issued a read that completes a group with fails once the group's first record would be taken by t+10, so none of the two cycles of the limit was left for the rounding of a capped count (R25), and it held back reads that complete groups without fails while records were backed up, which cost 256 scan cycles on one tile of the testbench (R26). Both still met the latency limit and the scan goal at 4 lanes.

In 1.1 the first kind of read waits until the lead is at most 5, and the second kind goes at once at 4 lanes and one cycle late at 8 lanes. On the throughput tile at 4 lanes nothing changes (1,040 scan cycles). On the fail-dense stress tiles of the testbench the worst first-record latency falls from 10 to 8 cycles and the scan cycles rise by at most 3.4% (record eco-1).


Release 2.0
-----------

Release 2.0 is release 1.2's function laid out afresh in 1.0's outline and pins, with at least 15% less power: at most 119 mW on the workload at the typical corner, against 139.9 mW for 1.2. In 1.2, 120 of the 140 mW go with the clock. The tree takes 45 mW, and the flops' clock pins take 74.5 mW, although most large register groups hold their value in nearly every cycle (run record power-1). A free-running flop costs about 7.4 uW with its share of the leaf level, and one behind a gate that is shut costs next to nothing. 2.0 therefore gates the clock of the groups that hold, and the layout builds the tree around the gates.

Power plan
~~~~~~~~~~

Each estimate is the flops behind the gate, times the cost of a flop with its leaf share from run record power-1, times the share of cycles in which the gate stays shut. A gate's own clock pin and the tree cells that stay clocked in front of it are charged against the saving.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Change
     - Estimate mW
     - Rests on
     - Figure
   * - clock gates on the record's label buffers, one gate per buffer and field
     - 27
     - 4,404 flops at 7.38 uW
     - the buffers load only on a label load or a shift, and buffer 0's fail bits also on a pick; busiest bit 0.6% of cycles
   * - clock gates on the count tables' row and column flags
     - 7
     - 1,024 flops at 7.63 uW
     - flags change in under 0.01% of cycles; the gate opens on a flag update or a clear
   * - clock gates on the capture unit's bank write masks
     - 3.5
     - 512 flops at 7.54 uW
     - loaded with a bank write, 6.5% of cycles
   * - a clock gate on the configuration registers
     - 4
     - 566 flops at 7.57 uW
     - written by the host only between tiles
   * - clock gates on the window's row registers, behind the scan gate
     - 3
     - 1,846 flops at 3.54 uW
     - loaded once a read slot, in half of the scan's cycles at 4 lanes
   * - edge buffer reads only in the cycle whose word is used
     - 1.5
     - 2.02 mW a macro
     - port A is enabled in 41% of cycles and its word used in about half of them
   * - total
     - 46
     -
     - against the 21 mW that the goal needs

Not planned: the lane stages, which load new sums in every cycle of the scan; resizing cells off the critical paths, since combinational logic takes under 3% and leakage 0.04 mW; and a gate for groups of fewer than 16 flops, whose gate and tree would cost about what they save.

Clock gates of 2.0
~~~~~~~~~~~~~~~~~~

The RTL of 2.0 is 1.2's with the 61 gates of the section "Clock gating", one SRAM enable changed and the register-port repair of the section "Resets and configuration". Every output in every cycle must be 1.2's for every input sequence with ``scan_en`` and ``test_mode`` low, except after an ``rst_n`` pulse that meets a register access, where the repair changes the acknowledge and the read data. The gates cover 8,906 of the 20,456 flops, which are 1.2's 20,441, one reset register in each of the five units with gates on ``clk`` and the repair's ten (the request and answered tags, the answered tag's synchronizer, and in the register file the release counter and two flags). Of the groups in run record power-1, the record unit's labeled buffers, FIFO and class counters take 4,720 of them, the line flags 1,024, the bank write masks 512, the register file 598, the fail input's beats 150 and the window's rows 1,902. The lanes stay on ``clk_scan`` as before, since their sums load in every cycle of the scan.

The edge buffer's port A was enabled in every cycle of the scan, although its word is used only on the edge after a bitmap read. It is now enabled only in a cycle where a bitmap read can be issued: at 4 lanes one with no read on the last advancing edge, so at most one cycle of a read slot. The read decision itself is left out, because it settles late in the cycle. A disabled port holds DOUT, and no DOUT is used but the one after a read.

The other SRAM enables are left as they were. A bank is enabled only for a clear, a capture write or a scan read, and every word read is used. The second read of group 63 returns the word that the bank output registers already hold, but skipping it would save only one bank read in 65, so it stays. A count table reads only for an increment, and writes only a sum or a clear. The read of an entry whose update is still in flight is forwarded past. Skipping it would change the registered DOUT word, which the add then ignores, and the four tables take 1.0 mW in all, so it stays.
