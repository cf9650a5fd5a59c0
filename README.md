# LANNER-FBC

LANNER-FBC is the fail-bitmap descrambler and defect-signature classifier of a memory tester's fail-processing ASIC. It takes two fails a cycle from the capture block, descrambles each logical address into tile, row and column, ORs the fails of the active tile into a 512 x 512 bitmap held in eight SRAM banks and counts them per row and column. After the end of capture it scans the tile with 3x3, 5x5 and 8x8 masks, labels every fail bit single, pair, cluster, block or line, and sends one 64-bit record per fail bit to the result DMA. It is one flat block in IHP SG13G2 at 127.5 MHz, with 14 SRAM macros and, at `LANES` = 4, about 128,000 cells.

![Routed LANNER-FBC](doc/route.png)

The picture shows the routed database of the release run `release-1` (the same layout as `s5e`) without its supply straps: the eight bitmap banks turned along the north edge in facing pairs, the four count tables in the west band, the two edge-buffer macros along the south edge, and the signal wires of the cells between them. [doc/place.png](doc/place.png) shows it after placement.

## Status

The design is **signed off**: SIGNOFF PASS, 30 checks passed under the release bars, and every project check passed (run `release-2`, commit 342fe52, record runs/release-1.rst). `make signoff` from a clean checkout of commit e8e8eb4 (run `release-1`) had passed the same 29 checks and every project check but failed the record check, because `runs/signoff.csv` had no row for the figure `timed_endpoints`. The row was added from the same layout (run `so-rec6`, commit 342fe52), and `release-2` is `make signoff` run again in that checkout after pulling it, with every stage up to date, so its layout is the clean checkout's.

The RTL was frozen at commit 37b8b41 and changed once since, with its reason (design review R24, commit ddedab7). The outline is fixed: die 3,003.84 x 2,154.60 um (6.472 mm2), core 2,984.64 x 2,131.92 um, 1.4:1 at 62% starting utilization. The figures below are from `release-1`, whose layout is bit for bit that of run `s5e` (flow of commit 60650da); the flow-against-sign-off figures from `s5e`, and the CI figures from `.ci/run` on a clean clone of commit e8e8eb4. Records of every run are in [runs/](runs/README.rst), the closure runs in runs/closure-1.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 127.5 MHz (7.843 ns) at slow 1.08 V, 125 C, 5% OCV, 0.24 ns setup uncertainty | setup met in both modes at every corner, worst +0.530 ns slow, +1.813 typical, +2.277 fast; hold worst +0.239 slow, +0.145 typical, +0.087 fast | `release-1` |
| capture rate | at least 1.95 fails a cycle (conflict-free burst) | 2.000 | `release-1` bench |
| scan cycles x lanes | at most 4,300 | 1,040 x 4 = 4,160 | `release-1` bench |
| lanes | 4 to 8 | 4 | `release-1` bench |
| record latency | at most 10 cycles | 10, measured at the port and by `LATENCY_MAX` | `release-1` bench |
| record gap | at most 1 | 1 | `release-1` bench |
| macro area | at least 1,623,000 um2 | 1,623,435 um2 | `release-1` |
| outline | 1.4:1 at 62% starting utilization | 1.400:1, 62.06% at the floorplan (`make check-outline`) | `release-1` |
| cells | about 128,000 planned at 4 lanes; 210,000 in the limits | 126,929 after the sign-off's synthesis, 146,860 placed after routing (buffers, clock tree, hold cells) | `release-1` |
| clock insertion, skew | at most 3.0 ns, 0.6 ns | mean register arrival 1.743 ns at slow (sign-off), latest sink 1.851 ns, skew 0.361 ns over 20,383 sinks and 0.235 ns over the registers; SRAM clock pins 0.223 to 0.290 ns ahead of the register mean (`make check-clock-tree`) | `release-1` |
| power | workload power reported | 140.6 mW at typical, 46.1 mW of it in the clock | `release-1` |
| static IR drop | at most 3% per rail | 0.086% on VDD, 0.080% on VSS, with ideal supplies at the TopMetal1 pins | `release-1` |
| layer RC table | within 5% of extraction on every routing layer | Metal1 to TopMetal1 all within 3.45% (Metal5 capacitance the largest) | `release-1`, table from `s5b` |
| slack correlation | 200 worst endpoints within 0.3 ns | 200 of 200, largest difference 0.099 ns | `release-1` |
| flow against sign-off | the flow's final slack near the sign-off's | hold within 25 ps at 152 to 200 of the 200 worst endpoints of each corner and within 0.056 ns at all; setup within 0.15 ns, the flow at most 0.079 ns above the sign-off | `s5e` (the same layout), runs record closure-1 |

Closed:

- Timing: the flow extracts and times as the sign-off does (the kit's pattern rules at nominal, capacitance x1.12 slow and x0.88 fast, slow, typical and fast corners in every repair and in the ECO). On the 200 worst endpoints of each corner the flow's hold lies within 25 ps of the sign-off's at 152 to 200 of them and within 0.056 ns at all, and the flow never reads setup more than 0.079 ns over the sign-off (`make flow-signoff` on `s5e`, run record closure-1); the ECO's margins of 0.09 ns setup and 0.06 ns hold come from that table. Hold is met at all 1,358 SRAM input pins of the 14 macros at every corner.
- Function: the sign-off's twelve bench runs pass against the model, and so do the runs of the third review (R20 to R24) beside them; coverage is 100% of lines and branches (one exclusion, the tile state machine's unused state codes); record latency is measured at the port against the specification's schedule as well as by `LATENCY_MAX`, and the two agree on every planned tile; the bench passes on the synthesized and the routed netlist from random and all-ones starts (sign-off `gatesim`).
- Equivalence: the synthesized and the routed netlists are proved equal to the RTL (`make equiv`, `make equiv-routed`), and the sign-off's `equiv` and `rtl` checks pass.
- Layout: no router DRC, no antenna violation, all supply pins connected, every net routed (`make check-route`); the layer RC table lies within 3.5% of extraction on every routing layer, Metal1 and TopMetal1 included (`make check-layer-rc`); the estimate after global routing lies within 0.1 ns of extraction on the 200 worst setup endpoints (`make check-slack-correlation`); the scan pattern shifts through all 17 chains of the routed netlist (`make scan-shift-final`), and no control output is unknown after reset in a four-state simulation of it (`make reset-x-final`).

Open:

- Nothing of the sign-off. The release run that passed (`release-2`) did not start from an empty `build/`: it reused the clean checkout's layout of `release-1`.
- Release 1.0 is tagged `v1.0` at commit 342fe52; the views were written and read back from the release layout (`make views`, `make check-views`, run record views-2, all passed).

Not run or weak:

- The kit's extra DRC rule sets are left out of whole sign-off runs, as the sign-off leaves them out of a release over 10,000 cells. In `so-full1` (layout `route-3`) sets 1 and 2 gave no marker and sets 0, 3, 4 and 5 had not ended after 70 minutes.
- The flow's timer reads setup on the SRAM read paths at slow up to 0.086 ns better than the sign-off, with the same parasitics and Liberty; the ECO's setup margin carries it, and its cause was not found.
- The engine's stall rule keeps no two-cycle reserve and holds back reads of groups without fails while records are backed up (R25, R26). Both meet the latency limit and the scan goal; the testbench keeps the specification's rule as the listed miss `stall_rule`.
- Mutant survivors: a bit of the capped lead that no value reaches at 4 lanes (proved equal by the equivalence tool at module level, though the sign-off's own proof does not finish), the core acknowledge's reset (believed to show only as a request taken one `reg_clk` edge later, which the specification does not time), and the clear-start condition (shown unreachable by an assertion that every run makes, not by the equivalence tool). The runs of the third review are made by the bench targets, not by the sign-off, so mutants and coverage do not count them.
- Nothing was run at 8 lanes beyond one probe of R21.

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
