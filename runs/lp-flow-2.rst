lp-flow-2
=========

Release 2.0's layout with the antenna violations of lp-flow-1 cured, and a look at the clock tree's balance cells. Every layout was made in ``build/fbc_lp_flow`` by the stage rules of ``make lp-layout`` at 8 threads, on 2.0's RTL at 067dc39, which lp/rtl kept until the register-port repair of e5fc9a7. The synthesized netlist was made once and held, since changes to lp/rtl stood uncommitted in the checkout meanwhile, and the project checks (``make lp-checks`` at 4 threads) read a copy of the RTL of 067dc39. Sign-off groups ran as ``signoff run --only slack,electrical,clocks -j 4`` on a copy of ``signoff/fbc_lp.toml`` that names the layout's files, after ``make eco-src``.

The layouts:

======== ============ ======== =====================================================================
Layout   Final DEF    Flow     Change
======== ============ ======== =====================================================================
base     b4349fd040c8 876122e  none, the committed flow of lp-flow-1 rebuilt
diodes   b11d305dd5ec ee23685  a diode beside each lifted gate's clock pin in the route stage
locked   not finished \-       as diodes, with every other cell locked while the diodes are legalized
cure     dbbf0c63ac58 24b7ee3  the router's antenna cure on the lifted gates' nets at the end of the timing ECO
======== ============ ======== =====================================================================

The base layout repeats lp-flow-1 bit for bit, and its sign-off groups (run ``so-flow-1``) give the figures of ``so-lp-3`` to the picosecond.

Antennas on the lifted gates' clock nets
----------------------------------------

The two violations are on ``clk_free_h_00_gates_net`` (two count-table flag gates, 851 um from their driver) and ``clk_free_h_10_gates_net`` (seven record-unit class gates, 700 um away). These nets run at double width on Metal5 and TopMetal1, and the router takes the long run on Metal5 and climbs to TopMetal1 only near the driver. When Metal5 is etched, the Metal5 piece hangs on the gates' clock pins alone, as the driver joins it only through TopMetal1. The antenna report of the base layout, for the worst pin:

::

    Net: clk_free_h_00_gates_net
      Pin:   u_count.g_flags\[3\].u_flag_clock_gate.u_cell/CLK (sg13g2_slgcp_1)
        Layer: Metal5
          Partial area ratio:  622.01
          Cumulative area ratio:  623.44
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
        Layer: TopMetal1
          Cumulative area ratio: 1801.62
          Required ratio: 113088.00 (Cumulative area)

The clock pin of ``sg13g2_slgcp_1`` has a gate area of 0.398 um2, so a double-width Metal5 run (0.4 um) of about 200 um into one gate reaches the limit. The 15 nets of the lifted gates are dont_touch, and the router says so when it leaves them:

::

    [WARNING ANT-9406] 2 net(s) with wires from a file or script, or under dont_touch, keep their
    antenna violations, clk_free_h_10_gates_net among them.

We tried three cures:

- **Diodes.** The route stage placed an ``sg13g2_antennanp`` (2.0 um2 of diffusion, which lifts the limit above 3,200) beside each of the 70 lifted gates' clock pins before the first global route. Antennas and router violations went to zero, and check-route passed. But the legalization moved cells nearby (1,884 um in all, at most 17.6 um), the later routes differed, and check-slack-correlation failed at four endpoints behind weakly driven long nets of the capture masks: ``u_capture.g_mask[6].mask[3]`` read -0.090 ns on the estimate and +0.515 ns extracted, where a ``sg13g2_nor2b_1`` drives 0.16 to 0.18 pF with a 2.0 to 2.3 ns edge. The flow's own electrical report also counts each diode as a load and lists six gate nets at a fanout of 10 to 16, which the sign-off's electrical group does not count.
- **Diodes with every other cell locked.** The placement stayed as the tree stage left it, but one diode landed 173 um from its gate, two router violations came back at bank 3's ``A_DOUT`` pins (Metal2, nets ``_000180_`` and ``_000159_`` at x = 1717.54 um), and the router left the antenna cure out, with 338 nets over the ratio. Dropped before the finish stage.
- **The router's own cure.** The timing ECO frees the 15 nets from dont_touch after its last repair, runs one more detailed route and holds them again (``fbc(gate_antenna_cure)``). Nothing else changes, so the layout is the base layout up to that route. The router bridged the two Metal5 runs to TopMetal1 beside the gates, and kept the rule of both nets:

  ::

      [INFO GRT-0012] Found 2 antenna violations.
      [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
      eco: 15 clock gate nets open to the antenna cure
      [INFO ANT-0002] Found 0 net violations.

  On ``clk_free_h_00_gates_net`` the piece of Metal5 at the flag gate is now 8.6 um long, with a TopMetal1 bridge of 3.3 um. The cells and their places are those of the base layout, and the two DEFs differ only in the wires of 18 nets: the two bridged ones and 16 that the last route laid again. This is the committed flow.

Balance cells of the clock tree
-------------------------------

We measured every balance group before the balance, on the placement estimate, with the tree stage's first steps run in a script of our own (not committed):

================================= ===== ======== ==============
Groups                            count mean, ns range, ns
================================= ===== ======== ==============
free side, register leaves        58    1.417    1.217 to 1.655
scan-gated side, register leaves  119   1.776    1.406 to 1.928
SRAM groups                       11    1.446    1.358 to 1.519
clock gates                       70    2.085    1.754 to 2.726
================================= ===== ======== ==============

The latest groups are the window's eleven gates, 2.35 to 2.73 ns, and then the record unit's class gates, 2.13 to 2.42 ns. Each group is brought up to 2.726 ns, so the free leaves need about ten delay cells each. Two things make the window's groups late:

- The 149 to 284 registers behind each window gate spread over about 2,000 x 1,200 um. With the leaves split to 200 um, a gate has at least 35 leaf cells and a tree of four levels (a cell beside the gate, then nets of 1,304 and 2,444 um, then the leaves), where the lift rule counts three. From the gate's output to its registers takes 1.1 to 1.2 ns, as for the record unit's class gates, whose registers spread as far.
- The window's gates are the only gates behind the scan gate, and that side's level-2 nodes reach the gates about 0.3 ns after the free side's (clock pins at 1.31 to 1.38 ns against 1.00 to 1.11 ns).

We tried hanging the gates behind the scan gate one H-tree level higher, at the root of that side, on the tree stage alone. The window's groups came later still (2.804 against 2.726 ns) and the scan-gated register leaves moved from a mean of 1.776 to 2.054 ns, with the gates now on that side's first node. It was dropped before a layout. A real cure would split or clone the window's gates by region, so that each tree spans a few hundred microns. That is not a flow setting, and the cell count stays open.

Results
-------

==================================== ====================== ====================== ======================
Figure                               base                   diodes                 cure
==================================== ====================== ====================== ======================
final DEF                            b4349fd040c8           b11d305dd5ec           dbbf0c63ac58
sign-off run                         ``so-flow-1``          ``so-flow-2``          ``so-flow-3``
setup slow, typ, fast (sign-off)     +0.372, +1.476, +2.123 +0.342, +1.516, +2.136 +0.372, +1.476, +2.123
hold slow, typ, fast (sign-off)      +0.292, +0.195, +0.078 +0.333, +0.190, +0.096 +0.292, +0.195, +0.082
clock pin slew at typical, worst     86.9 ps                84.9 ps                86.9 ps
slack, electrical, clocks groups     pass                   pass                   pass
router violations, antenna nets      0, 2                   0, 0                   0, 0
check-route                          FAIL (antenna)         PASS                   PASS
check-slack-correlation              PASS, 200, -0.239 ns   FAIL, 196, -0.605 ns   PASS, 200, -0.242 ns
check-clock-tree insertion, skew     2.763, 0.532 ns        2.785, 0.546 ns        2.763, 0.532 ns
clock tree cells (balance cells)     7,049 (2,208)          7,118 (2,207)          7,049 (2,208)
workload power (sign-off)            \-                     \-                     99.61 mW (``so-flow-4``)
==================================== ====================== ====================== ======================

The correlation row gives the endpoints of 200 within 0.3 ns and the largest difference. On the diodes layout the tree check counts the 70 diodes among the tree cells. The shift mode's worst setup on the cure layout is +15.841 ns at slow, and its hold +0.082 ns at fast.

The project checks of the base layout are those of lp-flow-1, on the same DEF. ``make lp-checks`` on the cure layout passes every check: check-route, equiv, equiv-routed, check-clock-tree, check-outline, check-layer-rc, check-slack-correlation, scan-shift-final and reset-x-final. From check-route:

::

    PASS drc: router report drc.rpt empty, check_drc on the routed database 0 violations
    PASS antenna: routing stage report antenna.rpt empty, check_antennas on the routed database 0 violations
    PASS slack-func: extracted, propagated clocks: setup slow +0.350 ns, hold slow +0.265 ns, setup typ +1.477 ns,
         hold typ +0.187 ns, setup fast +2.103 ns, hold fast +0.098 ns; 1303 drivers without parasitics, none with a load

The sign-off's power group on the cure layout (run ``so-flow-4``, the workload at typical) gives 99.61 mW against the goal of 119: clock tree 42.73, flops 37.68, macros 15.21, logic 4.00 and leakage 0.04 mW. Activity comes from a run without cell delays, so glitch power is left out.

The flow's change is in ``flow/eco.tcl``, shared with 1.0, behind a setting of 2.0, and ``flow/route.tcl`` is again as it was before ee23685. 1.0's layout and the ECO layout on it were rebuilt with the committed flow at 8 threads, in ``build/fbc_lp_flow/r10`` and ``build/fbc_lp_flow/eco1``, and gave final DEFs 99b63adbaefb and a8adf3951fa2; the digest check passes on them (``checks/digests.py`` with both entries replaced by these files). ``make check-digests`` passes as well, but it reads ``build/fbc`` and ``build/fbc_eco1`` as another engineer built them before this change.

Not run or left open
--------------------

- The layouts are on 2.0's RTL at 067dc39, not on the register-port repair of e5fc9a7.
- The clock tree keeps 7,049 cells, 2,208 of them balance cells, set by the window's widely spread gated groups.
- Only the slack, electrical, clocks and power groups ran; no whole sign-off, and no views of 2.0.
- The flow's estimate still leaves weakly driven long nets with edges of 2 ns and more at slow, well inside the 2.5 ns limit. They are where the estimate and the extraction part most, and the diodes' small change of the route was enough to push four endpoints past 0.3 ns.
