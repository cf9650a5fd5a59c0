# LANNER-FBC

LANNER-FBC is the fail-bitmap descrambler and defect-signature classifier of a memory tester's fail-processing ASIC. It takes two fails a cycle from the capture block, descrambles each logical address into tile, row and column, ORs the fails of the active tile into a 512 x 512 bitmap held in eight SRAM banks and counts them per row and column. After the end of capture it scans the tile with 3x3, 5x5 and 8x8 masks, labels every fail bit single, pair, cluster, block or line, and sends one 64-bit record per fail bit to the result DMA. It is one flat block in IHP SG13G2 at 127.5 MHz, with 14 SRAM macros and, at `LANES` = 4, about 127,000 synthesized cells.

![Routed LANNER-FBC, release 2.0](doc/route.png)

The picture shows release 2.0's routed layout (final DEF c1dc4bcfc223, made by `make lp-layout` at commit 50d7c94 and again by the release run `release-8` from a clean clone of 6a7299b) without its supply straps: the eight bitmap banks turned along the north edge in facing pairs, the four count tables in the west band, the two edge-buffer macros along the south edge, and the signal wires of the cells between them. [doc/place.png](doc/place.png) shows it after placement.

## Status

Release 2.0 is the release to integrate. It is the low-power implementation of 1.2's function in 1.0's outline and pins, and it carries the repair of the register port after a short `rst_n` pulse. It is **signed off**: `make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release` from a clean clone of commit 6a7299b (run `release-8`, record release-8) rebuilt its layout and gave SIGNOFF PASS for `signoff/fbc_lp.toml` (30 checks), and every project check passed except the sequential proof `lp-equiv-rtl`, which `signoff/pending` lists as open. The figures below are from `release-8` unless they name another run.

| Target | Specification or goal | 2.0 measured | Run |
|---|---|---|---|
| core clock | 127.5 MHz (7.843 ns) at slow 1.08 V, 125 C, 5% OCV, 0.24 ns setup uncertainty | setup met at every corner: +0.319 ns slow, +1.692 typical, +2.282 fast; hold +0.352, +0.203, +0.104 (slow, typical, fast) | `release-8` slack |
| register port and scan shift | 50 MHz asynchronous, 25 MHz shift | met in both modes at every corner | `release-8` slack |
| port budgets | fail bus 3.1 ns west, records 4.3 ns east, register port 9 ns south | met; the pins are 1.0's (`check-pins`) | `release-8` slack, check-pins |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | latency 2.464 ns and skew 0.406 ns at slow (sign-off); insertion 2.700 ns at the latest sink and skew 0.489 ns (`check-clock-tree`) | `release-8` clocks, check-clock-tree |
| outline | 1.4:1 at 62% starting utilization, fixed at RTL freeze | 1.0's die, 3,003.84 x 2,154.60 um | `release-8` placement |
| static IR drop | at most 3% on each rail | 0.071% (0.86 mV) | `release-8` ir |
| layer RC | within 5% of extraction on every routing layer | passed (`check-layer-rc`) | `release-8` project checks |
| slack correlation | 200 worst endpoints within 0.3 ns | 200 of 200, largest -0.183 ns | `release-8` project checks |
| workload power | at most 119 mW, typical (goal of 2.0) | 95.04 mW | `release-8` power |
| scan cycles x lanes | at most 4,300 | 1,040 x 4 = 4,160 | `release-8` bench |
| record latency | at most 10 cycles | 8 | `release-8` bench |

- Register port: after an `rst_n` pulse that meets an access, every access is answered only by its own acknowledge with its own data, and the read data never changes near the `reg_clk` edge that loads it (record regport-1; interface "Crossings and resets"). The register-port reset bench (`make check-regport-reset`, also the sign-off's extra bench) runs four sweeps. Its tag sweep fails on a copy whose answered tag is never reset, which is the sign-off's mutant 9, and a run of the mutants check (`so-tag-mut`) caught that mutant with it. At a release the sign-off counts the design's own bench alone, so `release-8` lists mutant 9 among its survivors.
- Power: 95.04 mW, against 1.2's 139.9 mW. The clock tree takes 38.3 mW, the flops 37.7, the logic 3.9 and the macros 15.2 (run `so-lp-rec2`, broken down as in record power-2).
- Slack correlation: the repairs hold signal edges to 0.6 ns at slow, and the registers that drive output ports stand in front of their ports (record lp-corr-1).
- The timing ECO rebuilds the router's way into bank 3's `A_DOUT[62]` pin by a checked edit (`flow/pin_edits_lp.tcl`). The released layout still needs it.
- 2.0's views are written and read back by `make lp-check-views`: every part passed in the checkout of `release-8` after the sign-off (run `views-8`): the abstract, the Liberty at each corner (largest difference -0.0039 ns against a tolerance of 0.010 ns), the SDC of both modes, the GDS as signed off, and the netlist, proved equal to 2.0's RTL.

Open:

- The sequential proof against 1.2 with the repair (`make lp-equiv-rtl`, record lp-equiv-2) is undecided at its `fbc_top` part; the units, the register file and the lanes are proved equal. `check-lp-lockstep` runs both RTLs side by side with no difference.
- Mutant survivors in `release-8`: 5 (a clock gate's test enable inverted) and 104 (`clear_kick`), which the lockstep shows change no output (design review R36), 9, which only the extra bench catches, and 14 (the core reset synchronizer's first stage stuck at 1), which has no test.
- With the extra bench's four sweeps, the sign-off's bench runs took 46 s together in run `so-tag-bench`, above the 40 s that the sign-off asks for (39.6 s in `release-8`).
- 1,639 of the clock tree's 6,159 cells are balance cells (record lp-flow-2).
- At 8 lanes the engine waits one cycle before a read that completes a group without fails, and the throughput tile misses the scan goal (R27); the release is built at 4 lanes.

Releases 1.0, 1.1 and 1.2 stay signed off as released, with the register-port defect in their layouts. Their figures, runs and open items are in the release notes (LANNER-FBC releases). `make signoff-1.2` rebuilds and signs off 1.0 and 1.2, and CI checks that their final DEFs keep their digests.

Records of every run are in [runs/](runs/README.rst).

## Using it

Tools the project needs, preinstalled on the build machine: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst) for versions and which tool runs each step), OpenROAD, Yosys, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It synthesizes release 1.0's block and lays it out at full size through detailed routing, the timing ECO and the finish stage. It proves the synthesized and the routed netlists equal to the RTL, and runs the floorplan check and `check-route` (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, unrouted nets, router DRC, and negative slack that `signoff/pending` does not list), each also on a broken case. Once the 1.0 layout is finished it makes the ECO layout of release 1.2 from it and runs `check-route` on that too, then compares both final DEFs with the signed-off digests (`check-digests`, and its broken case), and then lays out release 2.0 afresh and runs `check-route` on it. Beside the flow it runs `signoff run signoff/fbc.toml --only lock,design,bench,mutants,coverage`, `signoff run signoff/fbc_eco1.toml --only lock,design,bench`, `signoff run signoff/fbc_lp.toml --only lock,design,bench,mutants,coverage` and `signoff run --early` on the placed DEF, and then the register-port reset bench and the lockstep of 1.2 and 2.0, each with its failing twin. A clean-checkout run of `.ci/run` with an empty HOME took 43 minutes at commit 6748fe2 and passed.

`make signoff THREADS=8 SIGNOFF_THREADS=6` builds release 2.0 to GDS (with 1.0's layout beside it for the abstract that the pin check compares) and runs its whole sign-off (`signoff run signoff/fbc_lp.toml`) with the project's checks beside it: those of 1.x, and for 2.0 the clock gates' test enables, the register-port reset bench, the lockstep and the sequential proof against 1.2 (`lp-equiv-rtl`). The margin table and `check-pins` follow. It fails on a check that `signoff/pending` does not list; `SIGNOFF_FLAGS=--release` runs the sign-off under the release bars. `make signoff-1.2` rebuilds the 1.0 layout and the ECO layout of 1.2 and signs off both as `release-5` did, one after the other, since side by side they ran out of the build machine's 47 GB (run record release-3); `SIGNOFF_SIDE_BY_SIDE=1` runs them side by side on a larger machine. The flow is deterministic at a given thread count, and the layouts recorded in `runs/signoff.csv` were made at 8. `make views`, `make eco-views` and `make lp-views` write the hand-off views of each layout (GDS, LEF, Liberty at each corner, one session each, netlist, SPEF and SDC for each mode), and `make check-views`, `make eco-check-views` and `make lp-check-views` read each back. `make flow-signoff` tables the flow's slack against the sign-off's at the sign-off's worst endpoints.

Release 2.0's own targets: `make lp-layout` (its layout in `build/fbc_lp/`), `make lp-checks` (the project checks on it), `make lp-equiv-rtl` (the sequential proof against 1.2 with the repair), `make check-lp-lockstep` and `make check-regport-reset` (with `-bad` twins and `check-regport-reset-1.2`).

The ECO's own targets: `make eco-src` applies the patches of `eco/eco1/` to a copy under `build/fbc_eco1/src/`; `make eco-layout` makes the ECO layout (synthesis of the patched RTL, the list of changed points, the edits, the ECO stage, finish, GDS) and the ECO netlist (`build/fbc_eco1/eco/netlist/fbc.v`, the sign-off's synthesized netlist of the ECO); `make eco-frozen` writes the sign-off's frozen table from the stage's change list; `make eco-checks` runs the project checks on the ECO layout; `make eco-equiv-rtl` proves every module of 1.1 but the sequencer equal to 1.0's and lists the sequencer's differing points; `make eco-bench-verilator` and `eco-bench-sim` run 1.1's bench; `make eco-lanes8` runs the stall runs and the throughput tile at 8 lanes.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `gds`, `equiv`, `equiv-routed`, the project checks (`check-floorplan`, `check-outline`, `check-views`, `check-route`, `check-clock-tree`, `check-layer-rc`, `check-slack-correlation`, `scan-shift-final`, `reset-x-final`, `margin-table`, `check-pins`, `check-digests`, each with a `-bad` twin that must fail), `picture`, `picture-routed`, and the testbench in either simulator, `bench-sim` and `bench-verilator`. Each stage writes one database under `build/fbc/` (the ECO's under `build/fbc_eco1/`) and is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fbc_pkg.sv` holds `LANES` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library: technology set-up, floorplan, grid, placement, scan, clock tree, routing, finish, ECO |
| `tools/` | everything that names the team's tools: make include, synthesis script, log excerpts, versions |
| `signoff/` | sign-off configurations of 1.0, of the ECO and of 2.0, the locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | releases 1.1 and 1.2: the RTL and testbench patches and the design file of the functional ECO |
| `lp/` | release 2.0: its RTL (`lp/rtl`), its design file, and the register-port repair as a patch on 1.2's RTL |
| `tests/` | scan shift, reset and lockstep simulations, the register-port reset bench, cases for the project's own checks |
