# LANNER-FBC

LANNER-FBC is the fail-bitmap descrambler and defect-signature classifier of a memory tester's fail-processing ASIC. It takes two fails a cycle from the capture block, descrambles each logical address into tile, row and column, ORs the fails of the active tile into a 512 x 512 bitmap held in eight SRAM banks and counts them per row and column. After the end of capture it scans the tile with 3x3, 5x5 and 8x8 masks, labels every fail bit single, pair, cluster, block or line, and sends one 64-bit record per fail bit to the result DMA. It is one flat block in IHP SG13G2 at 127.5 MHz, with 14 SRAM macros and, at `LANES` = 4, about 128,000 cells.

![Routed LANNER-FBC](doc/route.png)

The picture shows the routed database of run `route-5` without its supply straps: the eight bitmap banks turned along the north edge in facing pairs, the four count tables in the west band, the two edge-buffer macros along the south edge, and the signal wires of the cells between them. [doc/place.png](doc/place.png) shows the same run after placement.

## Status

The RTL is frozen at commit 37b8b41 and the outline is fixed: die 3,003.84 x 2,154.60 um (6.472 mm2), core 2,984.64 x 2,131.92 um, 1.4:1 at 62.0% starting utilization. The layout figures are from run `route-5` (flow of commit 2e6c8ac, rebuilt exactly by that commit), the sign-off figures from the whole run `so-full2` on that layout (commit ff8a899), and the CI figures from `make ci` on a clean clone of commit ff8a899. Records of every run are in [runs/](runs/README.rst).

The design is **not signed off**. The whole sign-off run `so-full2` ended SIGNOFF FAIL with 28 checks passed and two failed: the hold check at one bank's mask input, which misses by 0.039 ns at the fast corner, 0.025 ns at the typical and 0.002 ns at the slow one, and the record check, for which `runs/signoff.csv` had no row yet. Both stand in `signoff/pending`; the record has since been written from the same layout (run `so-rec`), and a whole run was not repeated after it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 127.5 MHz (7.843 ns) at slow 1.08 V, 125 C, 5% OCV, 0.24 ns setup uncertainty | sign-off: setup met in both modes at every corner, worst +0.58 ns; hold misses at 2 of 42,198 endpoints (above). Flow's own extraction: setup +0.104 ns, hold +0.090 ns | `so-full2`, `route-5` |
| capture rate | at least 1.95 fails a cycle (conflict-free burst) | 2.000 | `so-full2` bench |
| scan cycles x lanes | at most 4,300 | 1,040 x 4 = 4,160 | `so-full2` bench |
| lanes | 4 to 8 | 4 | `so-full2` bench |
| record latency | at most 10 cycles | 10 | `so-full2` bench, worst over all runs |
| record gap | at most 1 | 1 | `so-full2` bench |
| macro area | at least 1,623,000 um2 | 1,623,435 um2 | `route-5` |
| outline | 1.4:1 at 62% starting utilization | 1.400:1, 61.95% at the floorplan, 64.5% after placement and repair (`make check-outline` passes) | `route-5` |
| cells | about 128,000 planned at 4 lanes; 210,000 in the limits | 126,289 after synthesis, 152,422 placed instances after routing (buffers and clock tree) | `route-5` |
| clock insertion, skew | at most 3.0 ns, 0.6 ns | latest sink 2.843 ns (2.985 ns with the late derate), skew 0.454 ns over 20,383 sinks; SRAM clock pins 0.217 to 0.284 ns ahead of the register mean (`make check-clock-tree` passes) | `route-5` |
| static IR drop | at most 3% per rail | 0.055% on VDD, 0.066% on VSS, with ideal supplies at the TopMetal1 pins | `so-full2` |
| layer RC table | within 5% of extraction on every routing layer | Metal2 capacitance +6.17%; Metal1 has no routed wire and TopMetal1 too few nets to judge; the rest within 3.6% (open) | `route-5` |
| slack correlation | 200 worst endpoints within 0.3 ns | 187 of 200, largest difference 0.480 ns (open) | `route-5` |

Closed:

- Function: all twelve bench runs pass against the model in Verilator and in the simulator; coverage is 100% of lines and branches (one exclusion, the tile state machine's unused state codes); mutants are caught 28 of 30 overall and 18 of 20 in control logic; the bench passes on the synthesized and the routed netlist from random and all-ones starts (sign-off `gatesim`).
- Equivalence: the synthesized and the routed netlists are proved equal to the RTL (`make equiv`, `make equiv-routed`), and the sign-off's `equiv` and `rtl` checks pass.
- Layout: no router DRC, no antenna violation, all supply pins connected, every net routed (`make check-route`); the sign-off's DRC (main deck), LVS, grid, placement, routing, antenna and electrical checks pass; the scan pattern shifts through all 17 chains of the routed netlist (`make scan-shift-final`), and no control output is unknown after reset in a four-state simulation of it (`make reset-x-final`).
- The clock tree has no cell over the Liberty fanout limit, and review rows R15 to R19 are answered in the design review.

Open (each listed in `signoff/pending`):

- Hold at the SRAM mask input above. The flow's own timing gives the same path +0.14 ns, because its clock paths are longer and its reconvergence credit larger than the sign-off's. Three trials of an SRAM hold margin in the flow (run `route-6`) turned the miss into setup misses in the flow's own timing, which CI fails on.
- The layer RC table (`check-layer-rc`) and the slack correlation after global routing (`check-slack-correlation`), with the figures above. The table was derived from an earlier layout, and deriving it again changes the estimates of every stage.
- The sign-off's record check, which failed in `so-full2` for want of `runs/signoff.csv`; the file is now written from `route-5` (run `so-rec`) and needs a whole run to close.

Not run or weak:

- The kit's extra DRC rule sets are left out of whole sign-off runs, as a release over 10,000 cells does. In `so-full1` (layout `route-3`) sets 1 and 2 gave no marker and sets 0, 3, 4 and 5 had not ended after 70 minutes.
- The project's own checks were run on `route-5` one by one (`check-route`, `check-clock-tree`, `check-outline`, `check-layer-rc`, `check-slack-correlation`, `scan-shift-final`, `reset-x-final`, `margin-table`, and each one's `-bad` twin), and `equiv-routed` in CI on the same netlist; `make signoff` as one command has not been run end to end.
- Two broken cases had stopped catching on this layout and were mended: the clock tree case could not edit the hand-built cells, which are now dont-touch, and the reset case's flop (`CTRL.enable`) no longer shows at `fail_ready` behind the start bit, so it now drops the reset of a scan sequencer state bit.
- Four mutants survive: a term of the window's fail count that only adds stalls, a bit of the capped lead that no value reaches at 4 lanes, the core acknowledge's reset (never seen at a port) and one condition of the clear's start (believed unreachable). The stall tests sit at the limit of the specification's rule, not of the RTL's own margin, and no test applies a reset shorter than one `clk` period.
- The hand-off views were written by `make views` from `route-5` (GDS, LEF, netlist, SDC, and SPEF and Liberty at the slow and fast corners, one session each). The flow has no typical corner, so no typical Liberty view is written; the sign-off times one.

## Using it

Tools the project needs, preinstalled on the build machine: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst) for versions and which tool runs each step), OpenROAD, Yosys, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It synthesizes the block and lays it out at full size through detailed routing, the timing ECO and the finish stage. It proves the synthesized and the routed netlists equal to the RTL, and runs the floorplan check and `check-route` (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, unrouted nets, router DRC, and negative slack that `signoff/pending` does not list), each also on a broken case. Beside the flow it runs `signoff run signoff/fbc.toml --only lock,design,bench,mutants,coverage`, and `signoff run --early` on the placed DEF. On a clean clone with an empty HOME it took 38 minutes (commit ff8a899).

`make signoff` rebuilds every stage to GDS, runs the whole sign-off (`signoff run signoff/fbc.toml`, about 80 minutes) and the project's own checks, and fails on a check that `signoff/pending` does not list. `make views` writes the hand-off views from the routed design: GDS, LEF, Liberty at each corner (one session each), netlist, SPEF and SDC.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `gds`, `equiv`, `equiv-routed`, the project checks (`check-floorplan`, `check-outline`, `check-route`, `check-clock-tree`, `check-layer-rc`, `check-slack-correlation`, `scan-shift-final`, `reset-x-final`, `margin-table`, each with a `-bad` twin that must fail), `picture`, `picture-routed`, and the testbench in either simulator, `bench-sim` and `bench-verilator`. Each stage writes one database under `build/fbc/` and is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fbc_pkg.sv` holds `LANES` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow library: technology set-up, floorplan, grid, placement, scan, clock tree, routing, finish, ECO |
| `tools/` | everything that names the team's tools: make include, synthesis script, log excerpts, versions |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | scan shift simulation, cases for the project's own checks |
