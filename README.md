# LANNER-FBC

LANNER-FBC is the fail-bitmap descrambler and defect-signature classifier of a memory tester's fail-processing ASIC. It takes two fails a cycle from the capture block, descrambles each logical address into tile, row and column, ORs the fails of the active tile into a 512 x 512 bitmap held in eight SRAM banks and counts them per row and column. After the end of capture it scans the tile with 3x3, 5x5 and 8x8 masks, labels every fail bit single, pair, cluster, block or line, and sends one 64-bit record per fail bit to the result DMA. It is one flat block in IHP SG13G2 at 127.5 MHz, with 14 SRAM macros and, at `LANES` = 4, about 128,000 cells.

![Routed LANNER-FBC, release 2.0](doc/route.png)

The picture shows release 2.0's routed layout (final DEF b2e7183d4246, made by `make lp-layout` at commit 5bccf03 and again by the release run `release-6`) without its supply straps: the eight bitmap banks turned along the north edge in facing pairs, the four count tables in the west band, the two edge-buffer macros along the south edge, and the signal wires of the cells between them. [doc/place.png](doc/place.png) shows it after placement. The pictures of 1.0's layout are in the release notes (doc/release.rst).

## Status

Release 2.0 is the release that carries the repair of the register port after a short `rst_n` pulse (issue 25). It is **signed off**: its whole sign-off under the release bars gave SIGNOFF PASS (run `release-7`, `make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release` in the working tree at commit a0d0d18, on the layout that CI and `make lp-layout` rebuild; 30 checks passed), with every project check passed but two that `signoff/pending` lists as open: `check-slack-correlation` and the sequential proof `lp-equiv-rtl`. It is also the low-power implementation of 1.2's function in 1.0's outline and pins (configuration `signoff/fbc_lp.toml`, goal `power_mw` at most 119), laid out afresh from `lp/rtl` by `make lp-layout` (final DEF f318bdfd7409 at commit 9510bbd). Its figures below are from the whole sign-off run `release-7` on that layout (record runs/release-7.rst) unless they name another run.

- Register port (record runs/regport-1.rst): after an `rst_n` pulse that meets an access, every access is answered only by its own acknowledge with its own data, and the read data never changes near the `reg_clk` edge that loads it. `rst_n` no longer clears the core's request synchronizer or its flag that the held request was performed. A one-bit request tag, and the tag of the last answered request returned through a synchronizer, tell the core from the twelfth `clk` edge after the release whether a request still held has been answered. The locked bench passes unchanged, `ack_reset` and `ack_sweep` included. The register-port reset bench (`make check-regport-reset`, in `[[extra_bench]]`) fails on the RTL before the repair and on 1.2, and passes on 2.0. The interface ("Crossings and resets") and the specification ("Resets and configuration", crossing table) state the repaired behaviour.
- Releases 1.0 to 1.2 keep the defect in their layouts. `lp/repair/regport_1.2.patch` applies the same repair to 1.2's RTL; it is the reference of 2.0's equivalence and is laid out in no release.
- Documents (issue 26): nine corrections to the interface and the specification. For sequential addresses paired from an odd address they give 512/263, about 1.947 fails a cycle (7 beats in 256 conflict), not the issue's 64/33: the word boundary that joins column 511 of one row with column 0 of the next is no conflict in the capture unit's logic. That figure was derived from the RTL and not simulated.
- 2.0 against 1.2, from `release-7` and 1.2's `release-5`:

| Figure | 1.2 | 2.0 |
|---|---|---|
| workload power, typical | 139.9 mW | 95.3 mW |
| setup slack, slow / typ / fast | +0.215 / +1.810 / +2.271 ns | +0.175 / +1.503 / +2.118 ns |
| hold slack, slow / typ / fast | +0.250 / +0.157 / +0.087 ns | +0.273 / +0.145 / +0.065 ns |
| static IR drop | 0.085% | 0.056% |
| placed cells | 146,874 (1.0) | 156,505 |
| registers and clock gates | 20,441; the ten gates of 1.0 | 20,456; 8,906 of them behind 61 new gates |
| clock tree cells | 3,462 | 6,340, about 1,600 of them balance cells; insertion 2.737 ns, skew 0.564 ns (`check-clock-tree`) |
| core reset distribution | repair buffers, chains of about 40 | planned buffer tree, 3,021 cells in 8 levels |
| spare cells | none | 230 groups, 1,380 cells and 460 ties |

- Power (record runs/power-2.rst, run `so-lp-rec` on the released layout): 95.3 mW against 139.9. Flops fell from 74.8 to 37.7 mW and the clock tree from 45.1 to 38.3 mW, where the tree's upper levels grew by 5.2 mW for the balance cells. The six planned changes saved 51.8 mW against 46 estimated. The 230 spare flops on `clk` take 2.1 mW.
- Closed for 2.0 besides: the pins are 1.0's (`check-pins` against 1.0's abstract), antennas on the lifted clock gates' nets (record lp-flow-2), the router's jog at bank 3's `A_DOUT[62]` (an edit of the timing ECO, `flow/pin_edits_lp.tcl`), review findings R28 to R36 (each run by `check-lp-lockstep`, no difference from 1.2), the bench's time (31.8 s in `so-lp-rec`, under 40 s), and 2.0's views, written and read back by `make lp-check-views` after `release-7` (every part passed: abstract, Liberty at each corner within 0.0066 ns, SDC of both modes, the GDS as signed off, the netlist proved equal to 2.0's RTL).
- Open for 2.0:
  - `check-slack-correlation`: 190 of 200 endpoints within 0.3 ns (signoff/pending). The misses follow the routing of long chains of weak cells.
  - The sequential proof against 1.2 (`make lp-equiv-rtl`, record lp-equiv-2) is undecided at its `fbc_top` part; the units and lanes are proved. `check-lp-lockstep` shows no difference.
  - The release run of the released layout was made in the working tree, not in a clean clone; the clean-clone run `release-6` passed every sign-off check but `record` on the layout before the pin fix.
  - Mutant survivors at 2.0's sign-off: 5 (a gate's test enable inverted) and 104 (`clear_kick`), which the lockstep shows change no output (design review R36), and 9 (`answered_q` without reset) and 14 (the core reset synchronizer's first stage stuck at 1), which have no test yet.
  - The clock tree's balance cells, about 1,600 (record lp-flow-2).

Releases 1.0 and 1.2 below stay signed off as released, with the register-port defect in their layouts.

Release 1.2 (commit ba078bb) is **signed off**: a clean clone run of `make signoff` under the release bars (run `release-5`, record runs/release-5.rst) gave SIGNOFF PASS for release 1.0 (`signoff/fbc.toml`, 30 checks passed) and for the ECO (`signoff/fbc_eco1.toml`, 31 checks passed, 14 of 14 goals met), and every project check passed on both layouts. Release 1.2 is release 1.1's function on a new ECO layout, made by a revised ECO stage that also meets the slack correlation target. Release 1.1 (commit 99b1bf7, run `release-4`) was signed off with `check-slack-correlation` open on its ECO layout, and 1.2 replaces it. Release 1.0 (commit 342fe52, run `release-2`) is signed off as before, and `release-5` rebuilt its layout bit for bit. Releases are named by commit in doc/release.rst.

Releases 1.1 and 1.2 apply the specification's stall rule to the 1.0 layout as a functional ECO:

- The RTL and testbench changes are the patches in `eco/eco1/`. `rtl/`, `tb/`, `constraints/` and the released stages stay as released.
- `release-5` rebuilt the 1.0 layout bit for bit from an empty `build/` (final DEF sha256 99b63adbaefb).
- The ECO stage copies the changed cones of the patched netlist into 1.0's final database. It removes the released logic that lost its loads and places the new cells in the room that fill left, with every cell of 1.0 locked (record runs/eco-1.rst).
- In each detailed route of the stage, every kept net gives way last, so the router runs the new wires round the old ones (record runs/eco-2.rst).
- Since 1.2, the stage's first repair works on global routes estimated by the kit's extraction rules at the slow corner's scale, and the ECO's slack correlation is judged on that estimate. Electrical repair keeps to the ECO's own nets, and the passes end at the flow's margins (record runs/eco-3.rst).
- The ECO layout repeats exactly: final DEF sha256 a8adf3951fa2, in the working tree and in `release-5`.

The figures below are from `release-5` at commit ba078bb unless they name another run.

The RTL of 1.0 was frozen at commit 37b8b41 and changed once, with its reason (design review R24, commit ddedab7). 1.1 and 1.2 change only the scan sequencer. The outline is fixed: die 3,003.84 x 2,154.60 um (6.472 mm2), core 2,984.64 x 2,131.92 um, 1.4:1 at 62% starting utilization. Records of every run are in [runs/](runs/README.rst).

| Target | Specification or goal | 1.2 measured | Run |
|---|---|---|---|
| core clock | 127.5 MHz (7.843 ns) at slow 1.08 V, 125 C, 5% OCV, 0.24 ns setup uncertainty | setup met at every corner, worst +0.215 ns slow, +1.810 typical, +2.271 fast; hold +0.250 slow, +0.157 typical, +0.087 fast (1.0: +0.530, +1.813, +2.277; +0.239, +0.145, +0.087) | `release-5` slack |
| stall rule | first record taken by t+8 with the FIFO empty; groups without fails not held | the runs `stall_rule`, `stall_reserve`, `stall_backlog` and `stress` pass at 4 lanes (`release-5` bench) and 8 lanes (`make eco-lanes8`, record eco-1); worst latency of the stress tiles 8 cycles (1.0: 10) | `release-5` bench, eco-1 |
| scan cycles x lanes | at most 4,300 | 1,040 x 4 = 4,160 at 4 lanes; 584 x 8 = 4,672 at 8 lanes (R27, not built) | `release-5` bench, eco-1 |
| record latency | at most 10 cycles | 8 | `release-5` bench |
| frozen layout | ports, pins, pin order, outline, placement, clock tree kept | passed; 336 cells removed, 2 registers and 1 clock buffer added, each by name | `release-5` frozen |
| ECO size goals | cells added at most 1,500, removed 400, resized 0, moved 0, nets rerouted 2,500 | 1,099 added, 336 removed, 0 resized, 0 moved, 2,393 nets rerouted: all met (1.1: 995 and 2,319) | `release-5` goals |
| static IR drop | at most 3% on each rail | 0.085% (1.02 mV); workload power 139.9 mW (1.0: 140.6) | `release-5` ir, power |
| slack correlation | 200 worst endpoints within 0.3 ns | 1.0: 200 of 200, largest -0.099 ns; 1.2: 200 of 200, largest -0.234 ns (1.1: 190 of 200, -0.476 ns) | `release-5` project checks, eco-3 |

Closed in 1.1 and 1.2:

- The stall rule: the engine keeps the two-cycle reserve and lets reads that complete groups without fails through (R25, R26), at both lane counts. The specification and the interface describe the engine of 1.1, and each has a release section.
- The testbench carries the runs of the third review, the stall runs and `ack_reset` in its twelve entries, so that mutants and coverage count them. `ack_reset` is the register port's take edge after a core reset, and it catches mutant 102. The stress run judges at the ports.
- Every module but the sequencer is proved equal between 1.0 and 1.1 (`make eco-equiv-rtl`), with the sequencer's 63 differing points listed.
- The ECO's synthesized netlist is the ECO netlist: 1.0's synthesized netlist with the patch's cones, made by the same edits as the layout (`flow/eco_netlist.tcl`).
  - The sign-off's `equiv` proves the ECO layout equal to it, and its `rtl` check compares the layout with the patched RTL.
  - The project's `equiv-routed` proves the routed netlist equal to the patched RTL.
  - The sign-off first compared the patched RTL's own resynthesis, which left 52 registers of the window's adders undecided, since the layout keeps 1.0's adders.
- The slack correlation target on the ECO layout (1.2): 200 of 200 endpoints within 0.3 ns. In 1.1 the flow's per-layer table read the short wires of the ECO's deep new logic about 1.5 times heavy, and 10 endpoints were up to 0.476 ns apart. Of seven changes to the stage, repairing on the extraction rules' estimate with electrical repair kept to the ECO's nets and the passes ending at the margins met it within the ECO's goals (record eco-3).
- The goal `nets_rerouted` is met, 2,393 in 1.2 against at most 2,500 (3,048 on the first ECO layout of 1.1). The detailed router had moved 1,013 kept nets to make way for new wires, all within 10 um of them. Of four changes tried against that, naming every kept net as one that gives way last cut those nets to 329 and is now in the stage (record eco-2). The other three were routing without timing (2,853), padding the new cells (3,156) and new nets on upper layers (4,066).
- Both added registers are on the scan chains (`scan-shift-final`: 17 chains, 20,441 flops).
- `make signoff` runs the two whole sign-offs one after the other. `release-5` completed both from a clean clone in 127 minutes, where side by side they had run out of memory in `release-3`.
- The kit's extra DRC rule sets all ran to the end on the 1.2 GDS of `release-5`, with no marker (run `so-eco-decks4`: the sign-off's drc with `[decks] extra_rules = true`, 862 rules, 86 minutes; set 0 alone took 76). They had also passed on 1.1's GDS (`so-eco-decks3`).
- The ECO's views of 1.2 were written and read back from its layout in the checkout of `release-5` (`make eco-check-views`, run `views-5`): every part passed, and the netlist view is proved equal to the patched RTL. doc/integration.rst gives the figures that differ from 1.0's. 1.1's views are in run `views-4`.

Open:

- The list of changed points rests on the equivalence checker finding no further difference in 300 s. The layout's `rtl` and `equiv-routed` checks are what show it whole.
- At 8 lanes the engine waits one cycle before a read that completes a group without fails, and the throughput tile misses the scan goal (R27).
- The reset from `u_core_reset_sync` reaches the banks' read data registers through a chain of about 40 repair buffers (run record closure-1). Release 2.0 gives the core reset a planned buffer tree instead.
- The bench's twelve entries ran for 43.9 s of simulation together in the ECO's sign-off of `release-5`, a little above the 40 s that the sign-off asks for (34.7 s in a local CI run at fd0c791, 41.7 s in `release-4`), as Verilator reports each run's wall time. `eoc,eoc_start` takes about 9.6 s of it.

## Using it

Tools the project needs, preinstalled on the build machine: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst) for versions and which tool runs each step), OpenROAD, Yosys, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It synthesizes release 1.0's block and lays it out at full size through detailed routing, the timing ECO and the finish stage. It proves the synthesized and the routed netlists equal to the RTL, and runs the floorplan check and `check-route` (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, unrouted nets, router DRC, and negative slack that `signoff/pending` does not list), each also on a broken case. Once the 1.0 layout is finished it makes the ECO layout of release 1.2 from it and runs `check-route` on that too, then compares both final DEFs with the signed-off digests (`check-digests`, and its broken case), and then lays out release 2.0 afresh and runs `check-route` on it. Beside the flow it runs `signoff run signoff/fbc.toml --only lock,design,bench,mutants,coverage`, `signoff run signoff/fbc_eco1.toml --only lock,design,bench`, `signoff run signoff/fbc_lp.toml --only lock,design,bench,mutants,coverage` and `signoff run --early` on the placed DEF, and then the register-port reset bench and the lockstep of 1.2 and 2.0, each with its failing twin. A clean-checkout run of `.ci/run` took 46 minutes at commit 9510bbd.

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
