# LANNER-FBC

LANNER-FBC is the fail-bitmap descrambler and defect-signature classifier of a memory tester's fail-processing ASIC. It takes two fails a cycle from the capture block, descrambles each logical address into tile, row and column, ORs the fails of the active tile into a 512 x 512 bitmap held in eight SRAM banks and counts them per row and column. After the end of capture it scans the tile with 3x3, 5x5 and 8x8 masks, labels every fail bit single, pair, cluster, block or line, and sends one 64-bit record per fail bit to the result DMA. It is one flat block in IHP SG13G2 at 127.5 MHz, with 14 SRAM macros and, at `LANES` = 4, about 128,000 cells.

![Routed LANNER-FBC](doc/route.png)

The picture shows the routed database of the release run `release-1` (the same layout as `s5e`) without its supply straps: the eight bitmap banks turned along the north edge in facing pairs, the four count tables in the west band, the two edge-buffer macros along the south edge, and the signal wires of the cells between them. [doc/place.png](doc/place.png) shows it after placement.

## Status

Release 1.0 (commit 342fe52) is **signed off**: SIGNOFF PASS, 30 checks passed under the release bars, and every project check passed (run `release-2`, record runs/release-1.rst). Releases are named by commit in doc/release.rst.

Release 1.1, the specification's stall rule as a functional ECO on the 1.0 layout, is **not signed off**. Its RTL and testbench changes are the patches in `eco/eco1/`; `rtl/`, `tb/`, `constraints/` and the flow stay as released, so `make signoff` still rebuilds the 1.0 layout. The ECO stage copies the changed cones of the patched netlist into 1.0's final database, removes the released logic that lost its loads, and places the new cells in the room that fill left with every cell of 1.0 locked (record runs/eco-1.rst). The ECO's whole sign-off (`signoff run signoff/fbc_eco1.toml`, run `signoff-eco1`) was made on the ECO layout of commit b31f334 in the working tree (final DEF sha256 ce1a3da85ba5) and had not ended when this commit was made: every check that had ended passed but the equivalence check, which left 52 registers of the unchanged window undecided (listed in `signoff/pending`). The release run of 1.1 from a clean checkout, `make signoff` over both layouts, was not made.

The RTL of 1.0 was frozen at commit 37b8b41 and changed once, with its reason (design review R24, commit ddedab7); 1.1 changes only the scan sequencer. The outline is fixed: die 3,003.84 x 2,154.60 um (6.472 mm2), core 2,984.64 x 2,131.92 um, 1.4:1 at 62% starting utilization. Records of every run are in [runs/](runs/README.rst).

| Target | Specification | 1.1 measured | Run |
|---|---|---|---|
| core clock | 127.5 MHz (7.843 ns) at slow 1.08 V, 125 C, 5% OCV, 0.24 ns setup uncertainty | setup met at every corner, worst +0.231 ns slow, +1.812 typical, +2.275 fast; hold +0.273 slow, +0.170 typical, +0.092 fast (1.0: +0.530, +1.813, +2.277; +0.239, +0.145, +0.087) | `signoff-eco1` timing tables |
| stall rule | first record taken by t+8 with the FIFO empty; groups without fails not held | the runs `stall_rule`, `stall_reserve`, `stall_backlog`, `stress` pass at 4 and 8 lanes; worst latency of the stress tiles 8 cycles (1.0: 10) | `signoff-eco1` bench, `make eco-lanes8` |
| scan cycles x lanes | at most 4,300 | 1,040 x 4 = 4,160 at 4 lanes; 584 x 8 = 4,672 at 8 lanes (R27, not built) | bench |
| record latency | at most 10 cycles | 8 on every planned tile | bench |
| frozen layout | ports, pins, pin order, outline, placement, clock tree kept | passed; 336 cells removed, 2 registers and 1 clock buffer added, each by name | `signoff-eco1` frozen |
| ECO size goals | cells added at most 1,500, removed 400, resized 0, moved 0, nets rerouted 2,500 | 973 added, 336 removed, 0 resized, 0 moved, 1,635 nets rerouted (the stage's change list) | eco-1 |
| flow slack | the ECO's margins 0.09 ns setup, 0.06 ns hold | +0.127 ns setup slow, +0.111 ns hold fast | eco-1 |
| slack correlation | 200 worst endpoints within 0.3 ns | 157 of 200 on the earlier ECO layout, largest -0.716 ns (open) | eco-checks |

Closed in 1.1:

- The stall rule: the engine keeps the two-cycle reserve and lets reads that complete groups without fails through (R25, R26), at both lane counts; the specification and the interface describe the engine of 1.1 and have a release section each.
- The testbench carries the runs of the third review, the stall runs and `ack_reset` (the register port's take edge after a core reset, which catches mutant 102) in its twelve entries, so that mutants and coverage count them; the stress run judges at the ports.
- Every module but the sequencer is proved equal between 1.0 and 1.1 (`make eco-equiv-rtl`), with the sequencer's 63 differing points listed.
- The ECO layout passes the sign-off's frozen, placement, routing-related (antenna, grid, parasitics, electrical), slack, clocks, structure, crossings, bench, coverage and gate simulation checks, and the project's `check-route`, `check-clock-tree`, `check-outline`, `check-layer-rc` and `reset-x-final`; the views of the ECO layout read back (abstract, Liberty within 0.0026 ns, SDC).

Open:

- No clean-checkout release run of 1.1, and the ECO's whole sign-off had not ended (mutants, power, IR, DRC, LVS, `rtl`, goals and record still running), so `runs/signoff.csv` has no rows for `fbc_eco1`.
- The sign-off's `equiv` left 52 registers of the unchanged window undecided between the ECO netlist and the patched resynthesis (pending row); The list of changed points rests on the equivalence checker finding no further difference in 300 s, not on a proof.
- `check-slack-correlation` fails on the ECO layout: the global-route estimate is about 20% high on capacitance, which the new long paths from the banks' output registers to the read decision add up to 0.7 ns.
- At 8 lanes the engine waits one cycle before a read that completes a group without fails, and the throughput tile misses the scan goal (R27).
- `scan-shift-final` fails on the ECO layout: the chains hold 20,440 of its 20,441 flops, because both added lead registers were put into the chain after the same neighbour and the second insertion replaced the first. `flow/eco_cones.py` now chains them one after the other; the layout has not been made again with that change, so its figures are those of the layout before it.
- The project's `equiv-routed` ended undecided on the ECO netlist after its budget of 3,600 s (542 points), so the ECO netlist is not proved equal to the patched RTL; the gate simulation of every bench run passed on it.
- The kit's extra DRC rule sets were started on the 1.1 GDS and had not ended.
- The reset from `u_core_reset_sync` reaches the banks' read data registers through a chain of about 40 repair buffers (run record closure-1). The next implementation should give the core reset a planned buffer tree, built like the clock's, or a release synchronizer beside each bank, so that repair does not string buffers along a die-wide net.
- The bench's twelve entries take about 80 s in Verilator, above the 40 s that the sign-off asks for.

## Using it

Tools the project needs, preinstalled on the build machine: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst) for versions and which tool runs each step), OpenROAD, Yosys, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It synthesizes the block and lays it out at full size through detailed routing, the timing ECO and the finish stage. It proves the synthesized and the routed netlists equal to the RTL, and runs the floorplan check and `check-route` (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, unrouted nets, router DRC, and negative slack that `signoff/pending` does not list), each also on a broken case. Once the 1.0 layout is finished it makes release 1.1's ECO layout from it and runs `check-route` on that too. Beside the flow it runs `signoff run signoff/fbc.toml --only lock,design,bench,mutants,coverage`, then `signoff run signoff/fbc_eco1.toml --only lock,design,bench`, and `signoff run --early` on the placed DEF.

`make signoff THREADS=8 SIGNOFF_THREADS=6` rebuilds the 1.0 layout to GDS and runs its whole sign-off (`signoff run signoff/fbc.toml`) with the project's own checks beside it and the margin table after it. Beside that it applies release 1.1's patches, makes the ECO layout from the 1.0 database and runs the ECO's whole sign-off (`signoff run signoff/fbc_eco1.toml`) with the same project checks on it. It fails on a check that `signoff/pending` does not list; `SIGNOFF_FLAGS=--release` runs both sign-offs under the release bars. The flow is deterministic at a given thread count, and the layouts recorded in `runs/signoff.csv` were made at 8. `make views` and `make eco-views` write the hand-off views of either layout (GDS, LEF, Liberty at each corner, one session each, netlist, SPEF and SDC for each mode), and `make check-views` and `make eco-check-views` read each back. `make flow-signoff` tables the flow's slack against the sign-off's at the sign-off's worst endpoints.

Release 1.1's own targets: `make eco-src` applies the patches of `eco/eco1/` to a copy under `build/fbc_eco1/src/`; `make eco-layout` makes the ECO layout (synthesis of the patched RTL, the list of changed points, the edits, the ECO stage, finish, GDS); `make eco-frozen` writes the sign-off's frozen table from the stage's change list; `make eco-checks` runs the project checks on the ECO layout; `make eco-equiv-rtl` proves every module of 1.1 but the sequencer equal to 1.0's and lists the sequencer's differing points; `make eco-bench-verilator` and `eco-bench-sim` run 1.1's bench; `make eco-lanes8` runs the stall runs and the throughput tile at 8 lanes.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `gds`, `equiv`, `equiv-routed`, the project checks (`check-floorplan`, `check-outline`, `check-views`, `check-route`, `check-clock-tree`, `check-layer-rc`, `check-slack-correlation`, `scan-shift-final`, `reset-x-final`, `margin-table`, each with a `-bad` twin that must fail), `picture`, `picture-routed`, and the testbench in either simulator, `bench-sim` and `bench-verilator`. Each stage writes one database under `build/fbc/` (the ECO's under `build/fbc_eco1/`) and is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fbc_pkg.sv` holds `LANES` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library: technology set-up, floorplan, grid, placement, scan, clock tree, routing, finish, ECO |
| `tools/` | everything that names the team's tools: make include, synthesis script, log excerpts, versions |
| `signoff/` | sign-off configurations of 1.0 and of the ECO, the locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | release 1.1: the RTL and testbench patches and the design file of the functional ECO |
| `tests/` | scan shift simulation, cases for the project's own checks |
