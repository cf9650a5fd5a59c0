LANNER-FBC integration notes
============================

LANNER-FBC is a hardened block of 3,003.84 x 2,154.60 um in IHP SG13G2. The chip places four of them, one for each pair of DUT sites, and connects each to its capture block on the west edge, its result DMA on the east edge and the host on the south edge. These notes give what the chip team needs for that without the RTL. Each figure names the run it comes from. All are from ``release-1``, the release run built from a clean checkout of commit e8e8eb4: its layout (the same as ``s5e``), the whole sign-off run on it, its project checks and the views written and read back by ``make views`` and ``make check-views`` (LANNER-FBC run records, ``views-2``).

Releases 1.1 and 1.2
--------------------

Release 1.2 (commit ba078bb, LANNER-FBC releases) is a functional ECO on this layout, and replaces release 1.1 (commit 99b1bf7). Both carry the same change of function. 1.2's ECO layout was made again by a revised ECO stage, so its GDS, netlist, SPEF and models differ from 1.1's. Both keep the ports, pins, pin order, outline, placement and clock tree of 1.0, and the sign-off's frozen check holds them (``release-5``). Everything in these notes holds for 1.2 except the figures below, which replace the 1.0 figures named beside them. ``make eco-views`` writes the views into ``build/fbc_eco1/views``, with the same file names, and ``make eco-check-views`` reads them back (``views-5``).

=================================== ======================= ======================= ==========================
Figure                              1.0 (``release-1``)     1.2                     1.2 run
=================================== ======================= ======================= ==========================
``clk`` least period in the models  7.251, 4.457, 2.893 ns  7.741, 4.726, 3.163 ns  ``views-5``
(slow, typical, fast)
``clk`` insertion, earliest to      1.374 to 1.756 ns       1.371 to 1.754 ns       ``views-5``
latest, slow
scan chain 9                        1,272 or 1,273 flops    1,275 flops (the two    ``release-5``
                                                            added lead registers)
flops on the chains                 20,439                  20,441                  ``release-5``
workload power, typical             140.6 mW                139.9 mW                ``release-5``
static IR drop, VDD                 0.086%                  0.085%                  ``release-5``
``clk`` skew (sign-off)             0.235 ns                0.235 ns                ``release-5``
=================================== ======================= ======================= ==========================

The least period grew because the ECO's new paths, from the banks' output registers to the read decision, are the block's longest. It stays below 7.843 ns at each corner.

Release 1.1 (views ``views-4``) had least periods of 7.766, 4.833 and 3.226 ns, an insertion of 1.371 to 1.755 ns and a skew of 0.236 ns. The first candidate for 1.1, commit 4c6db67 (views ``views-3``), had least periods of 7.762, 4.804 and 3.170 ns and a skew of 0.237 ns.

Release 2.0
-----------

Release 2.0 is laid out afresh from its own RTL in 1.0's outline, with 1.0's fourteen macros in their places and every signal pin where 1.0's floorplan put it, so it drops into the same slot (``check-pins`` holds 2.0's abstract to 1.0's). It carries the register port's repair after a short ``rst_n`` pulse (LANNER-FBC interface, "Crossings and resets") and gates the clock of registers that hold their value. Everything in these notes holds for 2.0 except the figures and sections below. Its views are written by ``make lp-views`` into ``build/fbc_lp/views`` with the same file names.

=================================== ======================= ======================= ==========================
Figure                              1.2 (``release-5``)     2.0                     2.0 run
=================================== ======================= ======================= ==========================
workload power, typical             139.9 mW                95.04 mW                ``release-8``
static IR drop, VDD                 0.085%                  0.071%                  ``release-8``
``clk`` skew (sign-off)             0.235 ns                0.406 ns                ``release-8``
``clk`` latency, slow (sign-off)    1.743 ns (1.0)          2.464 ns                ``release-8``
flops on the chains                 20,441                  20,686 (20,456 and 230  ``release-8``
                                                            spare flops)
=================================== ======================= ======================= ==========================

The clock tree is longer than 1.0's, since each of the 71 clock gates stands at the middle of its registers and the tree balances the gated groups against the free ones. The chip's clock tile must balance the block's ``clk`` pin against about 0.7 ns more insertion than 1.2's at the slow corner.

Power
~~~~~

Power of 1.2 and 2.0 at the typical corner on the sign-off's workload (LANNER-FBC run records, ``power-1`` and ``power-2``; 2.0's figures are from run ``so-lp-rec2`` on the released layout, broken down as in ``power-2``):

============== =========== ===========
Kind           1.2 mW      2.0 mW
============== =========== ===========
clock tree     45.05       38.27
flops          74.81       37.65
logic          3.99        3.92
macros         16.09       15.21
leakage        0.04        0.04
total          139.93      95.04
============== =========== ===========

By unit, flops and their leaf clock cells: the record unit 36.2 to 4.1 mW, the count tables 10.3 to 2.6, the window 7.0 to 3.5 (its edge buffers 4.0 to 3.2), the capture unit 5.1 to 1.6, the register file 4.6 to 0.2, the fail input 1.2 to 0.4, the lanes 34.7 to 34.5. The tree's upper levels take 22.2 mW against 16.9. Record ``power-2`` sets each of the six planned changes of the power plan against its estimate, on the layout before this one (51.8 mW saved against 46 estimated).

Clock gates, reset tree and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 71 clock gates (``sg13g2_slgcp_1``): the scan and capture gates and the eight bank output gates of 1.2, and 61 new ones in front of 8,906 of the 20,456 registers (44%). Every gate's test enable is ``scan_en``, so shift clocks every register (``check-gate-test-enable`` on the routed netlist).
- Clock tree: 6,159 cells, 1,639 of them balance cells (1.2: 3,462); insertion 2.700 ns at the latest sink and skew 0.489 ns at slow by the flow's clock tree check.
- Core reset: a planned buffer tree from the reset synchronizer's bypass cell, 3,021 cells in 8 levels to 20,341 sinks, with no repair buffer on it; recovery and removal are met at every corner (sign-off, ``release-8``).
- Output ports: each of the 99 registers that drive an output port (``rec_data``, ``reg_rdata``, ``rec_valid``, ``fail_ready``, ``reg_ack``) stands just inside the core in front of its port, so the block's part of each output budget is the register's clock to Q and a short wire.
- Spare cells: 230 groups on a 135 um grid, each a NAND2, a NOR2, a MUX2, a scan flop, a buffer and an inverter, 1,380 cells with 460 tie cells. Their inputs are tied; the spare flops are clocked by ``clk``, take ``scan_en`` and stand on the scan chains, with their reset tied high, so the sign-off times and shifts them as any other register. They take 2.1 mW of the workload power, nearly all clock.

The views are written by ``make views`` into ``build/fbc/views``:

=========================== ===========================================================
File                        Contents
=========================== ===========================================================
``fbc_top.gds``             the block's layout, the file that sign-off's DRC and LVS passed
``fbc_top.lef``             abstract: outline, pins, obstructions
``fbc_top_slow.lib``        timing model at slow 1.08 V, 125 C
``fbc_top_typ.lib``         timing model at typical 1.20 V, 25 C
``fbc_top_fast.lib``        timing model at fast 1.32 V, -40 C
``fbc_top.v``               routed netlist, with the clock tree and the stitched scan chains
``fbc_top_CORNER.spef``     parasitics of the routed netlist, one file a corner
``fbc_top_func.sdc``        block constraints in functional mode
``fbc_top_shift.sdc``       block constraints in scan shift
=========================== ===========================================================

The three SPEF files come from one extraction with the kit's pattern rules at nominal, the same rules as the sign-off's. The slow and fast files differ from the typical one only in their capacitance unit, which scales every capacitance by 1.12 and 0.88.

Outline and pins
----------------

The abstract is drawn in R0 with its origin at the lower left corner of the die. The block was laid out and signed off in this orientation, and no other has been checked. Every signal pin is a 0.20 x 0.72 um rectangle on the die edge. The positions below are those of a pin's lower left corner (``release-1``).

===== ==== ======== ============================================================
Edge  Pins Layer    Ports
===== ==== ======== ============================================================
west  79   Metal3   ``clk`` at y = 2,123.0 um, ``rst_n`` at y = 559.3 um, fail bus
east  66   Metal3   record port (``rec_valid`` at y = 813.0 um)
south 85   Metal2   ``reg_clk`` at x = 167.9 um, ``reg_rst_n`` at x = 112.2 um, register port
north 36   Metal2   ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, from x = 470.3 to 923.4 um
===== ==== ======== ============================================================

Ports, their clocks and their function are given in the LANNER-FBC interface, section "Ports".

Keep-outs
~~~~~~~~~

The abstract obstructs Metal1 to Metal5 wherever the block has shapes on them, and TopMetal1 over the whole core except the supply pins. It has no shape on TopVia2 or TopMetal2, which are the chip's. ``check-views-abstract`` holds every macro covered on Metal1 to Metal4 and all 103 TopMetal1 straps covered, and found no TopMetal2 shape (``release-1``). The chip may route TopMetal2 across the block. It must not route any lower layer over it.

Clocks
------

``clk`` enters at the north-west corner, on the west edge 31.4 um below the top. ``reg_clk`` enters on the south edge near the west corner. Each drives a tree inside the block, so the chip delivers one clock net to each pin and balances its own sinks against the block's insertion delay.

The models give the insertion delay from each clock pin to the block's clock sinks (registers and SRAM clock pins) as the minimum and maximum clock tree path (``release-1``, at zero input transition):

======== ===================== ===================== ================= ===================
Corner   ``clk`` earliest, ns  ``clk`` latest, ns    ``reg_clk`` ns    ``clk`` least period
======== ===================== ===================== ================= ===================
slow     1.374                 1.756                 0.370 to 0.391    7.251 ns
typical  0.930                 1.172                 0.241 to 0.258    4.457 ns
fast     0.680                 0.848                 0.170 to 0.182    2.893 ns
======== ===================== ===================== ================= ===================

At 2.5 ns of input transition the slow values rise to 1.777 and 2.166 ns. The flow's clock tree check of ``release-1`` gives a mean register arrival of 1.780 ns at the slow corner (latest 1.851 ns, 1.943 ns with the 5% late derate) with the sign-off's input driver, and the SRAM clock pins 0.223 to 0.290 ns ahead of that mean. The sign-off measured a mean ``clk`` arrival of 1.743, 1.194 and 0.878 ns at the three corners, a mean ``reg_clk`` arrival of 0.428, 0.277 and 0.193 ns, and a ``clk`` skew of 0.235 ns (``release-1``). The sign-off extracts on its own with the same rules and scale factors as the flow. The flow's extraction, from which the SPEF and the models come, reads about 3% more capacitance than the sign-off's, 11% on clock nets (LANNER-FBC run records, ``closure-1``), in line with its later mean ``clk`` arrival at slow (1.780 against 1.743 ns).

The chip's clock tile must balance the four blocks' ``clk`` pins against the chip's own ``clk`` sinks that talk to them, which are the capture blocks and the result DMAs. The block's port budgets count from its mean register arrival, not from the pin, so the chip's launching and capturing registers must be clocked about one block insertion delay later than the block's ``clk`` pin. ``reg_clk`` is asynchronous to ``clk`` and needs balancing only against the host's registers.

Resets
------

==============  ===========  ==============================================================
Reset           Clock        Behaviour
==============  ===========  ==============================================================
``rst_n``       ``clk``      asserted asynchronously, released through a two-flop synchronizer; the bitmap and count tables are cleared after each release, 512 cycles, while ``STATUS.busy`` is set
``reg_rst_n``   ``reg_clk``  asserted asynchronously, released through a two-flop synchronizer; clears the register front end only
==============  ===========  ==============================================================

The block needs no order between the two. Each clock must run while its reset is released, and the release is seen on the second edge after it. At power-up both are asserted and released with their clocks running; the host then waits for ``STATUS.busy`` to clear, writes the configuration and sets ``CTRL.start``. In ``test_mode`` the reset ports reach the flops directly and the tester holds them inactive through shift. The outcomes of a reset during traffic are in the LANNER-FBC interface, section "Crossings and resets". In functional mode both reset inputs are bounded to 7.843 ns from the pin, with no clock latency counted, and have no hold check.

Port budgets
------------

Every budget is the time outside the block, at the slow corner, counted from the block's mean register arrival of the port's clock. The rest of the period, less the 0.24 ns setup uncertainty, is the block's own. The external minimum delay is 0.0 ns at every port. Outputs are loaded with 10 fF and the sign-off drives inputs with ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Period ns
     - Outside ns
     - Inside ns
   * - fail bus inputs, ``fail_ready``
     - ``clk``
     - 7.843
     - 3.1
     - 4.50
   * - ``rec_ready``, record outputs
     - ``clk``
     - 7.843
     - 4.3
     - 3.30
   * - register port, each way
     - ``reg_clk``
     - 20.0
     - 9.0
     - 10.76
   * - ``scan_in`` and ``scan_out`` 0 to 15
     - ``clk``
     - 7.843
     - 3.92, half the period
     - 3.68
   * - ``scan_in`` and ``scan_out`` 16
     - ``reg_clk``
     - 20.0
     - 10.0, half the period
     - 9.76
   * - every port in shift
     - both
     - 40.0
     - 20.0
     - 19.76

``rec_ready`` drives the record output register's load enable and the record queue's pop inside the block, so its 4.3 ns leave 3.30 ns before OCV and setup. Every other functional input is registered at its edge and every output leaves a register. ``fbc_top_func.sdc`` and ``fbc_top_shift.sdc`` hold these budgets as numbers, each against the clock pin of the register nearest the mean arrival (in ``release-1``, ``u_record.buffer_class[2976]$_DFFE_PN0P_/CLK`` for ``clk`` and ``u_regport.core_wdata[4]$_DFFE_PP_/CLK`` for ``reg_clk``). They apply to the block's netlist and SPEF, not to the model, whose arcs already count from the ``clk`` pin.

Supply
------

The supply pins are the vertical TopMetal1 straps of the block's grid, 6 um wide, each from y = 11.1 to 2,143.5 um, and some VSS straps reach down to 10.7 um or up to 2,143.9 um. There are 52 VSS straps from x = 26.6 um and 51 VDD straps from x = 36.6 um, each net at a pitch of 58.08 um, so that VSS and VDD alternate 10 um and 48.08 um apart (``release-1``). The chip's TopMetal2 grid must run horizontally across them and land on every strap of each net with TopVia2. VDDARRAY of the SRAMs is joined to VDD inside the block, and the block has no other supply.

==================================== ==================== =============
Figure                               Value                Run
==================================== ==================== =============
workload power, typical corner       140.6 mW             ``release-1``
of which clock                       46.1 mW              ``release-1``
of which macros                      15.0 mW              ``release-1``
static IR drop, VDD                  0.086% (1.03 mV)     ``release-1``
static IR drop, VSS                  0.080% (0.96 mV)     ``release-1``
==================================== ==================== =============

At 1.20 V the workload power is about 117 mA for each block and 469 mA for the four. The drop was computed with ideal supplies at the TopMetal1 pins, so it is the block's own share. It is largest near the middle of the block, at about x = 1,510 um, y = 1,090 um, on both rails. Of a chip budget of 3% on each rail, which the specification applies at the block's pins, the block takes 0.086 points and leaves 2.91% for the chip's grid, bumps and package. The workload is the sign-off's own (``test=workload``, 110.3 us), and its activity comes from a run without cell delays, so glitch power is left out.

Scan
----

The block has 17 scan chains. ``test_mode`` and ``scan_en`` are held low in functional use and high in shift, where both clock ports carry the tester's 25 MHz shift clock and the SRAM enables are held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Ports
   * - 0 to 15
     - ``clk``
     - 1,272 or 1,273 each, 20,363 in all
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
   * - 16
     - ``reg_clk``
     - 76
     - ``scan_in[16]``, ``scan_out[16]``

The lengths are from the placement of ``release-1``. No chain mixes clocks and no chain has a lockup latch, so the chip must not join a ``clk`` chain to the ``reg_clk`` chain. The chains are stitched by location after placement, so their order is held only in the netlist view, from each ``scan_in`` pin through the scan inputs of the flops to its ``scan_out`` pin. No separate scan order file is handed off. The chains shift through the routed netlist in simulation (``make scan-shift-final`` on ``release-1``, all 17 chains and 20,439 flops).

SRAM pins
---------

The 14 macros are fixed inside the block and none of their pins reaches a port.

.. list-table::
   :header-rows: 1

   * - Pins of each port of each macro
     - Tie
   * - ``A_DLY``, ``B_DLY``
     - 1, as the kit's datasheet asks
   * - ``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_CLK``
     - 0
   * - ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0, every bit

The macros' built-in test is therefore not reachable from the chip, and the bitmap memories are tested only through the block's function.

Timing models
-------------

Each model is one Liberty cell ``fbc_top`` written from the routed database with that corner's SPEF, in a session of its own, in functional mode (``test_mode`` and ``scan_en`` low). It contains:

- setup and hold checks at every registered input against the clock pin, including the block's clock insertion delay and its 5% OCV derate;
- clock-to-output arcs from the clock pin, including the insertion delay, with early and late tables;
- the minimum and maximum clock tree paths, the minimum period and pulse width of each clock, and pin capacitances and limits.

It leaves out:

- the input driver, since the chip charges its own into every arc;
- the OCV derate of the delay arcs, which the chip must apply to the model's cell delays as it does to its own cells; the checks already hold it, so the chip applies no check derate to the model;
- clock uncertainty, which the chip adds;
- path exceptions with ``-through`` or ``-to``, among them the one-period bound on the ``clk`` to ``reg_clk`` crossings, which lie inside the block;
- arcs for ``test_mode``, ``scan_en`` and the 13 unread ``reg_wdata`` bits (18 to 23, 25 to 31), and hold checks at ``rst_n`` and ``reg_rst_n``, whose release is synchronized.

Scan shift is not modelled; the chip times shift on the netlist with ``fbc_top_shift.sdc`` or takes its budgets as they stand. The block was laid out and timed with the kit's cell Liberty read without its pin capacitance ranges, as the sign-off's timer reads it, so every pin capacitance range in the models is a single value. With the chip's 5% derate on cell delays, every port's slack at the model was within 0.003 ns of the block's own at each corner (largest 0.0026 ns at slow, 0.0021 ns at typical and 0.0018 ns at fast, ``release-1``).
