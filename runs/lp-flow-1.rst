lp-flow-1
=========

The first layouts of release 2.0, made by ``make THREADS=8 lp-layout`` (build ``build/fbc_lp``, settings ``flow/config_lp.tcl``), first on 1.2's RTL and then on 2.0's RTL with its 70 clock gates besides the scan gate (lp/rtl at 067dc39). Every layout was checked with ``signoff run signoff/fbc_lp.toml --only ...`` in a folder of its own, after ``make eco-src``.

Estimate by the extraction rules
--------------------------------

2.0 estimates wires from placement on by the kit's extraction rules. The place-and-route tool takes one rules file for all corners: its rules command has no corner, and its choice of a model in a rules file holds for every corner. Per-corner layer values given beside the rules changed no estimate. So the flow keeps the rules scaled for the slow corner named, for the nets that repair changes, and gives every corner its own scale by writing the estimate per corner and reading it back with the capacitance unit scaled (1.12, 1.0, 0.88), as the extraction is read. On 1.0's global-route database a hold repair of 15,963 buffers kept the values read back on the nets it did not touch, which record eco-3's exp8 had not seen. ``check-slack-correlation`` on 2.0 judges the same estimate at slow (``SLACK_ESTIMATE_RULES``, the slow rules file of the build).

On 1.2's RTL the incremental placement after electrical repair pulled the record unit's pick logic apart, with cells of one path up to 700 um apart, and left -4.6 ns at slow that timing repair set aside as far behind all other ends. With the per-layer table the same netlist read -1.08 ns there and repair closed it. Leaving the incremental placement out gave -0.26 ns before and +0.02 ns after timing repair at placement, so 2.0 leaves it out.

Reset tree and spare cells
--------------------------

The core reset tree replaces the 3,329 buffers that placement had put on the net. On the final layout:

============================ =========================================
Reset tree                   Figure
============================ =========================================
sinks                        20,336
cells                        3,022 (82 buf_16, 374 buf_8, 2,566 buf_4)
levels                       8 (root, 1 trunk, 3 H-tree, 3 local)
cells not of the tree        0
recovery, slow/typ/fast      +4.374, +5.573, +6.179 ns (flow extraction)
removal, slow/typ/fast       +1.579, +1.008, +0.687 ns (flow extraction)
============================ =========================================

The sign-off reports the worst recovery over the whole design at +4.464 ns slow (so-lp-3), on the core reset; its worst removal figures (+0.967, +0.568, +0.353 ns) are those of the register port's own reset, not the core reset.

230 groups of spare cells stand on a 135 um grid, 1,380 cells with 460 tie cells. The spare flops are clocked by clk, take scan_en and join the scan chains, since ``scan-shift-final`` counts every scan flop of the netlist on a chain, and their reset is tied high, so no recovery or removal check falls on them. With that, the sign-off's structure group passed (so-lp-2, 7 of 7, the 13 listed unread inputs only), and the clock checks see them as ordinary sinks. Their power was not measured: each is a clocked flop whose data input is held low.

Clock tree for the gates
------------------------

============================================ ========== ======== ========= ============ ==========================
Clock tree of 2.0 (RTL with 71 gates)         insertion  skew     cells     balance      sign-off clocks
============================================ ========== ======== ========= ============ ==========================
gates lifted one level per level over one    2.627 ns   0.499 ns 5,324     1,814        slew fail, 77 pins 214 ps
 as above, leaves of gates within 200 um     2.763 ns   0.532 ns 7,049     2,208        pass, slew at most 86.9 ps
============================================ ========== ======== ========= ============ ==========================

1.2's tree has 3,462 cells over 20,365 registers behind 10 gates. The groups behind the window's gates, whose registers spread over the bank row behind the scan gate, arrive about 0.5 ns after the free leaves, and the balance brings every other group up to them, which costs most of the added cells. Tried and dropped:

- Gates hung one level higher for each level of their own tree: the late groups came later still (2.662 against 2.541 ns) and the cell count stayed.
- The balance aiming 0.2 ns under the latest group: 1,323 delay cells, but hold at the bank mask inputs of the SRAMs failed by 0.335 ns at the tree stage.
- Leaves of every local tree within 120 um: 8,263 cells.

The 77 clock pins over 150 ps at typical were registers of the record FIFO entries and the window rows, each behind a leaf cell whose 8 registers lay far apart. Splitting a gate's leaf runs until each spans at most 200 um cured them in the flow.

Router violations and antennas
------------------------------

Several layouts had one or two ``NS Metal`` violations on Metal2 at bank 3's output pins (``A_DOUT``), where the router entered the 0.26 um pin from the wrong side. Routing the net again with other seeds, with its neighbours, first, or with vias kept in the pin left it in place; the last layout has none. Where such a violation stays, the router also leaves the antenna cure out: a try that took the dont_touch off the nets from the H-tree to the lifted gates ended with two violations and 325 nets over the antenna ratio, and was dropped.

The last layout keeps two antenna violations, on ``clk_free_h_00_gates_net`` and ``clk_free_h_10_gates_net``: long double-width wires on the upper layers into the clock pins of the lifted gates, cumulative area ratio 322 to 623 against 200 on Metal5 and TopMetal1. The router mends no antenna on a dont_touch net, so these stay, and ``check-route`` fails on them. Standing the shared cell among its gates instead of at the H-tree node brought back two router violations at bank 3, with the antenna cure left out (328 nets), and was dropped too.

Results
-------

==================================== ======================== ==============================
Figure                               so-lp-1 (1.2's RTL)      so-lp-3 (2.0's RTL, b4349fd040c8)
==================================== ======================== ==============================
cells without fill                   \-                       159,435 (1.0: 146,874)
setup slow, typ, fast (sign-off)     +0.151, +1.592, +2.198   +0.372, +1.476, +2.123
hold slow, typ, fast (sign-off)      +0.339, +0.200, +0.107   +0.292, +0.195, +0.078
recovery slow (sign-off)             +1.896                   +4.464
sign-off groups                      slack, electrical pass   slack, electrical, clocks pass
router violations, antenna nets      1, 0                     0, 2
flow setup slow / hold fast          +0.096 / +0.118          +0.346 / +0.098
==================================== ======================== ==============================

Project checks
--------------

``make THREADS=4 lp-checks`` on the last layout (final DEF sha256 b4349fd040c8):

=========================== ======== ===============================================================
Check                       Result   Figure
=========================== ======== ===============================================================
check-route                 FAIL     the two antenna nets above; every other rule passed
equiv                       PASS     synthesized netlist equivalent to 2.0's RTL
equiv-routed                PASS     routed netlist equivalent, 180,739 fill cells dropped
check-clock-tree            PASS     insertion 2.763 ns, skew 0.532 ns, 71 gates, 7,049 tree cells
check-outline               PASS     1.0's die and core, 1.4:1
check-layer-rc              PASS     with 2.0's own table (1.0's table: Metal4 -5.9%, Metal5 -7.9%)
check-slack-correlation     PASS     200 of 200 within 0.3 ns, largest -0.239 ns
scan-shift-final            PASS     17 chains, 20,676 flops with the 230 spare flops
reset-x-final               PASS
=========================== ======== ===============================================================

The -bad twins of check-layer-rc (with 2.0's table) and check-slack-correlation (with 2.0's estimate) reported every broken case. 2.0's table is ``flow/layer_rc_lp.tcl``, written by ``make layer-rc-table`` from this layout. The stages of 2.0 still name 1.0's table before the rules, which then price every estimate.

1.0's layout (``make THREADS=8 gds``) and the ECO's (``make THREADS=8 eco-layout``) were rebuilt after the changes to the shared scripts and gave final DEF sha256 99b63adbaefb and a8adf3951fa2.

Not run or left open
--------------------

- ``check-route`` fails on the two antenna nets into the lifted gates.
- The clock tree spends 7,049 cells against 1.2's 3,462, most of them delay cells that bring the free leaves up to the window's gated groups.
- No whole sign-off of 2.0; ``power``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``drc`` and ``lvs`` were not run on these layouts, and the power of the spare cells and of the added clock tree cells was not measured.
- The views of 2.0 (``lp-views``, ``lp-check-views``) were not made.
