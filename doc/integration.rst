LANNER-FBC integration notes
============================

LANNER-FBC is a hardened block of 3,003.84 x 2,154.60 um in IHP SG13G2. The chip places four of them, one for each pair of DUT sites, and connects each to its capture block on the west edge, its result DMA on the east edge and the host on the south edge. These notes give what the chip team needs for that without the RTL. Each figure names the run it comes from, so that it can be replaced from the final run: ``route-5`` is the layout, ``so-full2`` the whole sign-off run on it, and ``views-1`` the views written and read back by ``make views`` and ``make check-views`` on that layout (LANNER-FBC run records).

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

Outline and pins
----------------

The abstract is drawn in R0 with its origin at the lower left corner of the die. The block was laid out and signed off in this orientation, and no other has been checked. Every signal pin is a 0.20 x 0.72 um rectangle on the die edge.

===== ==== ======== ============================================================
Edge  Pins Layer    Ports
===== ==== ======== ============================================================
west  79   Metal3   ``clk`` at y = 2,123.0 um, ``rst_n`` at y = 516.5 um, fail bus
east  66   Metal3   record port (``rec_valid`` at y = 802.9 um)
south 85   Metal2   ``reg_clk`` at x = 209.2 um, ``reg_rst_n`` at x = 139.1 um, register port
north 36   Metal2   ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, from x = 470.3 to 923.6 um
===== ==== ======== ============================================================

Ports, their clocks and their function are given in the LANNER-FBC interface, section "Ports".

Keep-outs
~~~~~~~~~

The abstract obstructs Metal1 to Metal5 wherever the block has shapes on them, and TopMetal1 over the whole core except the supply pins. It has no shape on TopVia2 or TopMetal2, which are the chip's. ``check-views-abstract`` holds every macro covered on Metal1 to Metal4 and every TopMetal1 strap covered, and found no TopMetal2 shape (``views-1``). The chip may route TopMetal2 across the block. It must not route any lower layer over it.

Clocks
------

``clk`` enters at the north-west corner, on the west edge 31.4 um below the top. ``reg_clk`` enters on the south edge near the west corner. Each drives a tree inside the block, so the chip delivers one clock net to each pin and balances its own sinks against the block's insertion delay.

The models give the insertion delay from the ``clk`` pin to the block's registers as the minimum and maximum clock tree path (``views-1``, at zero input transition):

======== ===================== ===================== ================= ===================
Corner   ``clk`` earliest, ns  ``clk`` latest, ns    ``reg_clk`` ns    ``clk`` least period
======== ===================== ===================== ================= ===================
slow     2.065                 2.692                 0.539 to 0.572    7.739 ns
typical  0.914                 1.330                 0.303 to 0.324    4.491 ns
fast     0.911                 1.213                 0.233 to 0.251    3.249 ns
======== ===================== ===================== ================= ===================

At 2.5 ns of input transition the slow values rise to 2.722 and 3.380 ns. The flow's own report of ``route-5`` gives a mean register arrival of 2.807 ns at the slow corner (latest 2.985 ns) with the sign-off's input driver, and the SRAM clock pins 0.273 ns ahead of that mean. The sign-off measured a mean ``clk`` arrival of 1.804, 1.239 and 0.912 ns at the three corners and a skew of 0.396 ns on its own extraction (``so-full2``). The typical SPEF of ``views-1`` was extracted with other rules than the slow and fast files (see the run record), so the typical row is not yet from the final flow.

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

``rec_ready`` drives the record output register's load enable and the record queue's pop inside the block, so its 4.3 ns leave 3.30 ns before OCV and setup. Every other functional input is registered at its edge and every output leaves a register. ``fbc_top_func.sdc`` and ``fbc_top_shift.sdc`` hold these budgets as numbers, each against the clock pin of the register nearest the mean arrival (for ``clk`` in ``views-1``, ``g_lane[0].u_lane.g_row[0].g_own.g_position[59].sum8_q[2]$_DFF_PN0_/CLK``). They apply to the block's netlist and SPEF, not to the model, whose arcs already count from the ``clk`` pin.

Supply
------

The supply pins are the vertical TopMetal1 straps of the block's grid, 6 um wide, from y = 10.7 to 2,143.9 um. There are 52 VSS straps from x = 26.6 um and 51 VDD straps from x = 36.6 um, each net at a pitch of 58.08 um, so that VSS and VDD alternate 10 um and 48.08 um apart (``route-5``). The chip's TopMetal2 grid must run horizontally across them and land on every strap of each net with TopVia2. VDDARRAY of the SRAMs is joined to VDD inside the block, and the block has no other supply.

==================================== ============ =========
Figure                               Value        Run
==================================== ============ =========
workload power, typical corner       141 mW       ``so-full2``
of which clock                       46.3 mW      ``so-full2``
of which macros                      14.6 mW      ``so-full2``
static IR drop, VDD                  0.055%       ``so-full2``
static IR drop, VSS                  0.066%       ``so-full2``
==================================== ============ =========

At 1.20 V the workload power is about 118 mA for each block and 470 mA for the four. The drop was computed with ideal supplies at the TopMetal1 pins, so it is the block's own share. Of a chip budget of 3% on each rail, which the specification applies at the block's pins, the block takes 0.066 points and leaves 2.93% for the chip's grid, bumps and package. The workload is the sign-off's own (``test=workload``, 113.6 us), and its activity comes from a run without cell delays, so glitch power is left out.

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
     - 1,272 or 1,273 each, 20,362 in all
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
   * - 16
     - ``reg_clk``
     - 76
     - ``scan_in[16]``, ``scan_out[16]``

The lengths are from the placement of ``route-5``. No chain mixes clocks and no chain has a lockup latch, so the chip must not join a ``clk`` chain to the ``reg_clk`` chain. The chains are stitched by location after placement, so their order is held only in the netlist view, from each ``scan_in`` pin through the scan inputs of the flops to its ``scan_out`` pin. No separate scan order file is handed off. The chains shift through the routed netlist in simulation (``make scan-shift-final`` on ``route-5``).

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

Scan shift is not modelled; the chip times shift on the netlist with ``fbc_top_shift.sdc`` or takes its budgets as they stand. With the chip's 5% derate on cell delays, every port's slack at the model was within 0.006 ns of the block's own at the slow corner and within 0.002 ns at the typical and fast corners (``views-1``).
