LANNER-FBC interface
====================

LANNER-FBC is seen by three neighbours: the capture block that sends fails on the west edge, the result DMA that takes signature records on the east edge, and the host that programs the engine through the register port on the south edge. This note gives everything that can be observed at those ports. Where two requests can meet on one address or resource, it gives the outcome, or says that the order is free.

Ports
-----

All ports are active high unless the name ends in ``_n``.

============================== === ==== ===== =========== ===========================================================
Port                           Dir Bits Edge  Clock       Function
============================== === ==== ===== =========== ===========================================================
``clk``                        in  1    west  \-          core clock, 127.5 MHz, enters at the north end
``rst_n``                      in  1    west  async       core reset, asserted asynchronously
``fail_valid``                 in  1    west  ``clk``     a beat is offered
``fail_lane_valid``            in  2    west  ``clk``     bit i set: lane i carries a fail
``fail_addr0``, ``fail_addr1`` in  32   west  ``clk``     logical address of lane 0 and lane 1
``fail_dq0``, ``fail_dq1``     in  4    west  ``clk``     DQ index of lane 0 and lane 1
``fail_eoc``                   in  1    west  ``clk``     end of capture for the current tile
``fail_ready``                 out 1    west  ``clk``     the engine takes a beat on this edge
``rec_valid``                  out 1    east  ``clk``     ``rec_data`` holds a record
``rec_data``                   out 64   east  ``clk``     signature record
``rec_ready``                  in  1    east  ``clk``     the DMA takes the record on this edge
``reg_clk``                    in  1    south \-          register port clock, 50 MHz, asynchronous to ``clk``
``reg_rst_n``                  in  1    south async       register port reset
``reg_req``                    in  1    south ``reg_clk`` request, four-phase handshake
``reg_we``                     in  1    south ``reg_clk`` write when set, read when clear
``reg_addr``                   in  16   south ``reg_clk`` byte address
``reg_wdata``                  in  32   south ``reg_clk`` write data
``reg_ack``                    out 1    south ``reg_clk`` acknowledge
``reg_rdata``                  out 32   south ``reg_clk`` read data, valid while ``reg_ack`` is high
``test_mode``                  in  1    north static      scan test; low in functional use
``scan_en``                    in  1    north static      scan shift enable; low in functional use
``scan_in``                    in  17   north shift       chain inputs, 16 chains in ``clk``, chain 16 in ``reg_clk``
``scan_out``                   out 17   north shift       chain outputs
============================== === ==== ===== =========== ===========================================================

Every functional input except ``rec_ready`` is registered at its edge, and every output leaves a register at its edge. ``rec_ready`` drives the record output register's load enable and the queue pop directly.

Fail bus
--------

A beat is transferred on a rising edge of ``clk`` where ``fail_valid`` and ``fail_ready`` are both high. The source may change or withdraw a beat that has not been taken. A beat carries zero, one or two fails. Bit i of ``fail_lane_valid`` marks lane i; a clear bit means that lane's address and DQ are ignored. A beat may carry ``fail_eoc`` with or without fails, and its fails belong to the tile that it ends.

``fail_ready`` rises once ``CTRL.enable`` and ``CTRL.start`` are both set and the bitmap and count tables are clear. The edge that takes the beat carrying ``fail_eoc`` clears ``CTRL.start``, and ``fail_ready`` falls on the edge after it, so at most one more beat can be taken on that edge, none if the input queue is full. That beat, and only that beat, is held in the engine and belongs to the next tile. ``fail_ready`` then stays low until the tile has been scanned, its end-of-tile record has left the record port, the bitmap, count tables and line flags have been cleared, and ``CTRL.start`` is set again. It also falls for one or more cycles while the engine's two-entry input queue is full, and while ``CTRL.enable`` or ``CTRL.start`` is clear.

A tile begins when its first beat enters capture, which needs ``CTRL.start``. The beat held for the next tile waits in the input queue through the scan and the clear, and after the clear it stays there, not captured, while ``CTRL.start`` is clear. The host can therefore write the configuration of the next tile once the clear has finished and then set ``CTRL.start``, and the held beat is compared with the new ``TILE``. Once ``CTRL.start`` has been set after the clear, the beats of the tile enter capture up to its end-of-capture beat, although that beat clears ``CTRL.start`` when it is taken. Clearing ``CTRL.start`` within a tile stops ``fail_ready`` as clearing ``CTRL.enable`` does, and beats already taken are still captured.

Descrambling
~~~~~~~~~~~~

Each lane forms a 36-bit input word ``in``: ``in[31:0]`` is the address and ``in[35:32]`` the DQ index. Input bits 36 to 63 read as zero. Output bit k (0 to 35) is

``out[k] = in[MAP_k.sel] ^ (MAP_k.xen & in[MAP_k.xsel]) ^ MAP_k.inv``

and the output word splits into ``col = out[8:0]``, ``row = out[17:9]`` and ``tile = out[35:18]``. Both lanes use the same map registers. With the reset values the map is the identity, so ``col = addr[8:0]``, ``row = addr[17:9]`` and ``tile = {dq, addr[31:18]}``.

Capture
~~~~~~~

A fail whose tile equals ``TILE.tile`` is captured: its bit is set in the bitmap, and its row count and column count each increase by one. A fail of any other tile is dropped and counted in ``DROP_COUNT``. The bitmap is an OR, so a bit reported twice is set once, while the counts count fail events and so count it twice. Counts saturate at 65,535.

Row r of the tile lies in bitmap bank ``r mod 8`` at word ``{r[8:3], c[8:6]}``, bit ``c[5:0]``. The row counts lie in two tables split by ``r[0]`` and indexed by ``r[8:1]``, and the column counts likewise by ``c[0]`` and ``c[8:1]``.

The two captured fails of one beat can meet on a resource. The outcomes are:

============================================ ===========================================================
Case (both fails captured)                   Outcome
============================================ ===========================================================
same bitmap word (same row, same ``c[8:6]``) one masked write sets both bits; no wait
same bank, different word                    bank conflict: lane 1 is written one cycle after lane 0
same row                                     the row count increases by 2 in one update; no wait
different rows of one parity                 row table conflict: lane 1 waits one cycle
same column                                  the column count increases by 2 in one update; no wait
different columns of one parity              column table conflict: lane 1 waits one cycle
same bit (same row and column)               the bit is set, both counts increase by 2
============================================ ===========================================================

A conflict of any kind makes the beat take two cycles of the capture unit instead of one: lane 0 first, then lane 1 alone. A dropped fail never conflicts. Beats are processed in the order taken, and an increment still in flight in a count table is forwarded to the next update of the same entry, so every increment is counted exactly once whatever the spacing of two fails to one entry.

The capture unit takes two fails a cycle for beats without conflicts. Sequential tester addresses paired from an even address put both fails of every beat in one bitmap word and run at that rate. Paired from an odd address, a beat that joins columns 64w+63 and 64w+64 of one row is a bank conflict, which happens in 7 beats of every 256, so that stream runs at 512/263, about 1.947 fails a cycle. Beats whose two fails keep hitting one bank or one parity table run at one fail a cycle. This is expected, and the input queue turns it into ``fail_ready`` low cycles.

A line flag is set for a row (or a column) when an update leaves its count at or above ``LINE_ROW.threshold`` (or ``LINE_COL.threshold``). Flags are only set during capture and are cleared with the tables.

Scan and classification
-----------------------

After the beat with ``fail_eoc`` has been captured, the engine scans the tile. Every set bit at row r and column c gets one record. Let n3, n5 and n8 be the numbers of set bits in the rows r-1 to r+1 and columns c-1 to c+1 (3x3), rows r-2 to r+2 and columns c-2 to c+2 (5x5), and rows r-4 to r+3 and columns c-4 to c+3 (8x8), the bit itself included. Positions outside the tile count as clear. The class is the first rule in this table that holds:

======= ==== =========================================================================
Class   Code Rule
======= ==== =========================================================================
line    5    the row flag of r or the column flag of c is set
block   4    n8 >= ``MASK_THRESH.block``
cluster 3    n5 >= ``MASK_THRESH.cluster``, or n3 >= 3
pair    2    n3 = 2
single  1    n3 = 1
======= ==== =========================================================================

Records leave in scan order. The scan makes eight passes over column words (pass p covers columns 64p-3 to 64p+60, pass 0 from column 0, pass 7 up to column 511), and each pass visits the 64 row groups of eight rows in ascending order. Within a row group, records follow the rows in ascending order and, within a row, the columns in ascending order. So records are sorted by (pass, row, column), and every set bit of the tile is reported exactly once.

After the last fail record of the tile, the engine sends one end-of-tile record.

Records
-------

A record is taken on a rising edge of ``clk`` where ``rec_valid`` and ``rec_ready`` are both high. A record is sent on the edge that takes it. While ``rec_valid`` is high and ``rec_ready`` low, ``rec_valid`` and ``rec_data`` hold. ``rec_ready`` may change in any cycle. Every record is sent exactly once and in order, whatever the pattern of ``rec_ready``.

A fail record:

===== ===========================================================
Bits  Field
===== ===========================================================
63:61 class code (1 to 5)
60:43 tile
42:34 row
33:25 column
24:6  index: fail records of this tile sent before this one
5:0   zero
===== ===========================================================

The end-of-tile record:

===== ===========================================================
Bits  Field
===== ===========================================================
63:61 7
60:43 tile
42:24 record count: fail records sent for this tile
23:0  zero
===== ===========================================================

The record count and the index are 19 bits, enough for a tile in which every bit fails. A tile without fails still ends with an end-of-tile record, with a count of zero. Class code 0 and 6 are never sent.

Record timing
~~~~~~~~~~~~~

These limits hold while ``rec_ready`` is high. They are the throughput and latency of the engine, and the testbench measures them.

- Latency. A row group's first record is taken at most 10 cycles after the edge that issues the last bitmap read that its windows need. Without records of earlier groups still waiting it is taken after 8 cycles, or after 7 at ``LANES`` = 4 when its first fail lies in its first four rows, which are labeled one cycle earlier.
- Gap. The records of one row group are taken on consecutive edges.
- Scan rate. The scan issues one bitmap read a cycle at ``LANES`` = 8 and one every two cycles at ``LANES`` = 4. Each pass reads its 64 words and then its last word a second time, so a tile takes 520 x 8 / ``LANES`` read cycles, plus stalls. A read that completes a row group with fails is held back until the group's first record would be taken within 8 cycles of the read, with the record queue empty, which leaves two cycles of the latency limit in reserve. A read that completes a row group without fails is not held back for records of earlier groups at 4 lanes, and for one cycle at most at 8 lanes. Every read is also held while the record queue could not take two more records, which happens while ``rec_ready`` is low.

The engine measures two of these itself, in ``SCAN_CYCLES`` and ``LATENCY_MAX``.

Register port
-------------

The port is a four-phase handshake in ``reg_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises. The engine raises ``reg_ack`` with ``reg_rdata`` valid, the host drops ``reg_req``, and ``reg_ack`` falls on the first ``reg_clk`` edge where ``reg_req`` is low. The host raises the next ``reg_req`` only after ``reg_ack`` has fallen. The engine takes a new request only on a ``reg_clk`` edge where the previous access's acknowledge, synchronized into ``reg_clk``, is low, so a request raised right after ``reg_ack`` falls is taken on the third or fourth ``reg_clk`` edge after the one on which ``reg_ack`` falls. A request raised while the port is idle is acknowledged on the fourth or fifth ``reg_clk`` edge after it is raised, and one raised right after ``reg_ack`` falls is acknowledged on the sixth to eighth, since it crosses into ``clk`` and back. Back-to-back accesses run one every 7 to 9 cycles (140 to 180 ns).

Each access is performed exactly once. Reads have no side effects. Writes to read-only registers and to unmapped addresses are acknowledged and change nothing; unmapped addresses read as zero. ``reg_rdata`` is zero for writes.

Registers
~~~~~~~~~

Addresses are byte addresses, and every register is 32 bits wide. An address that is not a multiple of 4 is unmapped. Bits not listed read as zero. A configuration register (kind *config*) can only be written while the engine is idle, which means enabled or not, its tables cleared, and no beat able to enter capture (``STATUS.busy`` clear). A configuration write while busy is acknowledged, changes nothing and sets ``STATUS.cfg_error``. Counters (kind *count*) are cleared by any write, and a clear wins over an increment in the same cycle. Counters wrap at 2^32.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 48 14

   * - Address
     - Name
     - Kind
     - Fields
     - Reset
   * - 0x0000
     - ID
     - ro
     - [31:8] 0xFBC001, [7:0] ``LANES``
     - 0xFBC001, ``LANES``
   * - 0x0004
     - CTRL
     - rw
     - [0] enable: ``fail_ready`` may rise, [1] start: the next tile may begin (see below)
     - 0
   * - 0x0008
     - STATUS
     - ro, w1c
     - [0] busy, [1] cfg_error (write 1 to clear), [2] scanning, [3] clearing
     - busy and clearing set
   * - 0x0010
     - TILE
     - config
     - [17:0] active tile
     - 0
   * - 0x0014
     - LINE_ROW
     - config
     - [15:0] row line threshold
     - 16
   * - 0x0018
     - LINE_COL
     - config
     - [15:0] column line threshold
     - 16
   * - 0x001C
     - MASK_THRESH
     - config
     - [6:0] block threshold (8x8), [12:8] cluster threshold (5x5)
     - 0x0000060C
   * - 0x0040
     - DROP_COUNT
     - count
     - fails dropped outside the active tile
     - 0
   * - 0x0044
     - COUNT_SINGLE
     - count
     - single records sent
     - 0
   * - 0x0048
     - COUNT_PAIR
     - count
     - pair records sent
     - 0
   * - 0x004C
     - COUNT_CLUSTER
     - count
     - cluster records sent
     - 0
   * - 0x0050
     - COUNT_BLOCK
     - count
     - block records sent
     - 0
   * - 0x0054
     - COUNT_LINE
     - count
     - line records sent
     - 0
   * - 0x0058
     - COUNT_EOT
     - count
     - end-of-tile records sent
     - 0
   * - 0x0060
     - SCAN_CYCLES
     - ro
     - [15:0] cycles, modulo 2^16, from the first bitmap read of the last finished scan to the end of its last read slot (one cycle at 8 lanes, two at 4); 520 x 8 / ``LANES`` without stalls. It takes the new value on the edge that issues the scan's last read, which can come before the end-of-tile record is taken.
     - 0
   * - 0x0064
     - LATENCY_MAX
     - count
     - [7:0] worst record latency seen (see below)
     - 0
   * - 0x0100 + 4k
     - MAP_k, k = 0 to 35
     - config
     - [5:0] sel, [13:8] xsel, [16] xen, [24] inv
     - sel = k, others 0

``MASK_THRESH`` resets to a block threshold of 12 and a cluster threshold of 6. A threshold above the largest possible count (64 and 25) switches that rule off.

``CTRL`` can be written at any time, busy or not. A host write sets or clears ``start`` like the rest of the register. ``start`` is also cleared by ``rst_n`` and on the edge where the end-of-capture beat is taken at the fail port, and that clear wins over a ``CTRL`` write on the same edge. A host that keeps one configuration can set ``start`` early, in the scan or the clear, and the edge on which it takes effect is given below.

The way into capture closes on the edge where the end-of-capture beat enters capture. A beat waiting in the input queue can enter capture once the clear that follows that tile has finished and ``CTRL.start`` has been set after the end-of-capture beat was taken. A ``start`` written in the drain, the scan or the clear takes effect on the edge after the clear ends, so ``STATUS.busy`` is clear for that one cycle, and a configuration write performed in it applies to the whole next tile. A ``start`` written on the edge that takes the end-of-capture beat is lost, because the clear of ``start`` wins. ``STATUS.busy`` is set from the edge after which the first beat of a tile can enter capture until the clear after that tile ends, and during the clear after ``rst_n``. That beat enters capture on the next edge, so a configuration write on that edge is refused. In the ready state ``STATUS.busy`` is clear whenever no beat can enter capture, which includes a beat held in the queue while ``CTRL.start`` is clear, so configuration writes are accepted as soon as the clear has finished. ``STATUS.scanning`` is set from the first bitmap read of the scan to the edge that takes the end-of-tile record, and ``STATUS.clearing`` during each clear.

``LATENCY_MAX`` holds the largest number of cycles from the last bitmap read that a row group's windows need to the edge that takes its first record, over every row group with at least one fail whose first record was taken with ``rec_ready`` high since that read. Groups that waited on ``rec_ready`` low are not measured.

Crossings and resets
--------------------

The port's request crosses into ``clk`` through a two-flop synchronizer, the acknowledge crosses back the same way, and address, data and write enable are held by the protocol while they are sampled. The core reset crosses into ``reg_clk`` as data through a two-flop synchronizer of its own, and no ``reg_clk`` flop is cleared by ``rst_n``. ``reg_ack`` rises only on an edge where the acknowledge has crossed, the request is held and the synchronized core reset is released, and ``reg_rdata`` loads on that edge. Each request taken carries a one-bit tag, and the front end returns the tag of the last request that it answered to the core through a two-flop synchronizer, so that after a core reset the core can tell whether a request still held has been answered. The address, data and write-enable registers load only on the ``reg_clk`` edge that takes a new request, never while the front-end reset is asserted, and hold at all other times.

============================================ ==============================================================
Case                                         Outcome
============================================ ==============================================================
``rst_n`` asserted, register request pending The request is not served while the core is in reset. It is served after the release, once.
``rst_n`` asserted, acknowledge crossing     An acknowledge can still rise on the first two ``reg_clk`` edges after ``rst_n`` falls, or three if the fall meets an edge, with the read data of its access, which the core holds unchanged until ``reg_ack`` has risen. The reset undoes the access. ``reg_ack`` then falls on the first ``reg_clk`` edge where ``reg_req`` is low, never asynchronously. The reset clears the core's acknowledge at once, so a request raised right after that ``reg_ack`` falls is taken earlier than without a reset: on the first ``reg_clk`` edge after the one on which ``reg_ack`` falls if ``rst_n`` fell before the edge ahead of that one, on the second if ``rst_n`` fell in the ``reg_clk`` cycle before it, and on the third if ``rst_n`` fell after it. It is acknowledged only by its own acknowledge, with its own data.
``rst_n`` asserted, request still held       A request that the core performed before the reset and that is still held on the twelfth ``clk`` edge after the release is performed again on that edge, from the registers that took it, since the reset undid it. Its acknowledge is raised only if ``reg_ack`` has not yet risen for it, and then carries the read data of this second access. A request that has fallen by then is not performed again.
``rst_n`` alone                              Config registers return to their reset values, ``CTRL.start`` is clear and counters clear. The input queue is emptied, so a held beat of the next tile is lost and not counted in ``DROP_COUNT``. ``rec_valid`` goes low and stays low until the clear after the release has finished. ``fail_ready`` goes low and stays low until that clear has finished and the host has set ``CTRL.start``, so no fail is taken before the host has written the configuration. Records not yet taken are lost.
``reg_rst_n`` alone                          The front end clears and ``reg_ack`` stays low. A request in progress is dropped. A write that the core has already sampled is performed whole, otherwise not at all, and no other register changes, because the address, data and write-enable registers hold through the reset whatever the host drives. The host issues the request again after the release.
An access in the first cycle after a reset   It is served normally.
Beat offered while ``rst_n`` is low          Not taken: ``fail_ready`` is low.
============================================ ==============================================================

Both resets are released through a synchronizer in their own clock. In ``test_mode`` the reset ports drive the flops directly.

Test
----

``test_mode`` and ``scan_en`` are low in functional use. In shift, ``scan_en`` is high, both clock ports carry the 25 MHz shift clock, and the SRAM enables are held low. Chains 0 to 15 hold the ``clk`` flops and chain 16 the ``reg_clk`` flops; no chain mixes clocks. ``scan_out`` is low in functional mode before the chains are stitched.

Release 1.1
-----------

Release 1.1 keeps every port, register and record of release 1.0 and changes only when scan reads are issued. A read that completes a row group with fails now leaves two cycles of the latency limit in reserve, and a read that completes a row group without fails no longer waits behind records of earlier groups (see Scan rate under Record timing). 1.0 met the latency limit with no cycle to spare and held such reads back. A host sees the difference only in ``SCAN_CYCLES`` and ``LATENCY_MAX`` on tiles with backlogs of records: ``LATENCY_MAX`` is now at most 8 while ``rec_ready`` stays high, and ``SCAN_CYCLES`` can be a few percent higher or lower.

Release 2.0
-----------

Release 2.0 keeps every port, pin, register and record of release 1.2, and every output in every cycle, for any input sequence with ``test_mode`` and ``scan_en`` low, except after an ``rst_n`` pulse that meets a register access. There 1.2 serves a request still held after the release again at once and raises its acknowledge, which can answer the host's next request with this access's data, or reload the read data close to the edge on which the window's acknowledge loads it. 2.0 behaves as "Crossings and resets" gives. It is built to use at least 15% less power than 1.2's 139.9 mW on the workload, and in 1.2 about 120 mW of that went with the clock, to registers that hold their value in nearly every cycle (run record power-1). 2.0 therefore gates the clock of those registers and reads the edge buffer only where a bitmap read can be issued, inside the block and out of the host's sight. Every new clock gate is opened by ``scan_en``, so shift clocks every flop as before, and the SRAM enables are still held low in shift.
