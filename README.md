# LANNER-FBC

LANNER-FBC is the fail-bitmap descrambler and defect-signature classifier of a memory tester's fail-processing ASIC. It takes two fails a cycle from the capture block, descrambles each logical address into tile, row and column, ORs the fails of the active tile into a 512 x 512 bitmap held in eight SRAM banks and counts them per row and column. After the end of capture it scans the tile with 3x3, 5x5 and 8x8 masks, labels every fail bit single, pair, cluster, block or line, and sends one 64-bit record per fail bit to the result DMA. It is one flat block in IHP SG13G2 at 127.5 MHz, with 14 SRAM macros and, at `LANES` = 4, about 128,000 cells.

![Placed LANNER-FBC](doc/place.png)

The picture shows the placed database of run `place-2`: the eight bitmap banks turned along the north edge in facing pairs, the four count tables in the west band, the two edge-buffer macros along the south edge, and the cells between them.

## Status

Placement figures are from commit 501c2f0, routed figures from commit 5a104b7 (run `route-1`), bench figures from the CI run of `make ci` on commit 96cc901 (28 minutes on a clean clone with an empty HOME), and each row names its run (records in [runs/](runs/README.rst)).

The design is past the trial-netlist milestone: the flow now runs from synthesis through the hand-built clock tree, routing, an ECO stage and the GDS merge (`make gds`, run `route-1`). It is not signed off: the whole sign-off run, coverage and the RTL freeze are still open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 127.5 MHz (7.843 ns) at slow 1.08 V, 125 C, 5% OCV, 0.24 ns setup uncertainty | routed and extracted setup WNS -0.015 ns (one endpoint), hold WNS +0.078 ns at fast, in the flow's own timing; the sign-off's timing not run on it | `route-1` |
| capture rate | at least 1.95 fails a cycle (conflict-free burst) | 2.000 | bench `workload` |
| scan cycles x lanes | at most 4,300 | 1,040 x 4 = 4,160 | bench `workload` |
| lanes | 4 to 8 | 4 | bench `workload` |
| record latency | at most 10 cycles | 10 | bench, worst over all runs |
| record gap | at most 1 | 1 | bench, worst over all runs |
| macro area | at least 1,623,000 um2 | 1,623,435 um2 | `place-2` |
| outline | 1.4:1 at 62% starting utilization | core 2,984.64 x 2,131.92 um (1.400:1), 62.0% at the floorplan, 64.4% after placement | `place-2` |
| cells | about 105,000 planned (128,000 at 4 lanes after the first synthesis); 210,000 in the limits | 126,235 after synthesis | `place-2` |
| clock insertion, skew | at most 3.0 ns, 0.6 ns | latest register arrival 2.986 ns, register spread 0.511 ns (routed, extracted, flow's own report) | `route-1` |
| static IR drop | at most 3% per rail | not run yet | |
| layer RC, slack correlation | within 5%, within 0.3 ns | not run yet | |

Closed at this milestone: the testbench passes all twelve runs against the model (`signoff run --only lock,design,bench`), the constraints pass the sign-off's early checks on the placed design in both modes, the synthesized netlist is proved equal to the RTL, the placed design meets the floorplan and scan targets of the project's own check (`make check-floorplan`, seen to fail on the broken case in `tests/cases/`), and a pattern shifts through all 17 chains of the placed netlist (`make -C tests/scan_shift run`, run `scan-1`: 16 chains of 1,272 or 1,273 flops in `clk`, one of 76 in `reg_clk`).

Open (`signoff/pending` is empty at this milestone, since nothing that CI runs fails):

- Four slew violations remain after placement on buffers that the repair added (run `place-2`); the sign-off's electrical checks have not been run on this layout.
- Mutants pass their bars (26 of 30 over all modules, 18 of 20 in control logic), but six survivors have no test that reaches them: the core reset synchronizer's first stage, two terms of the sequencer's capped fail count and one bit of its lead counter (all three show only in stall timing, which the specification does not fix cycle by cycle), the register file's acknowledge across a core reset, and one condition of the clear's start.
- Run `route-1` was made on commit 5a104b7, whose RTL held the issue-5 changes (start bit, reset crossing into `reg_clk`, front-end hold). Those changes are backed out on main until the testbench that drives them compiles: its directed cases make the simulator emit one 25 MB C++ function, whose compile had not ended after 60 minutes. The changes stand on their own branches.
- In `route-1`, one setup endpoint misses by 15 ps, and eleven clock-tree cells drive more than the Liberty fanout limit of 8 (see the run record).
- The review cases of issue 5 have no directed test on main yet.
- Not run on the routed layout yet: the whole sign-off (timing, IR drop, DRC and LVS, gate-level simulation, coverage), and the project's layout scripts (clock tree, layer RC table, slack correlation). CI still stops after placement.
- The engine's `LATENCY_MAX` counter gives the record latency figure, since bitmap reads are not visible at the ports, and it reaches the limit of 10 exactly.

## Using it

Tools the project needs, preinstalled on the build machine: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst) for versions and which tool runs each step), OpenROAD, Yosys, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It synthesizes the block, lays it out through placement with scan stitched, proves the netlist against the RTL, runs the floorplan check on the placed design and on a broken case, and runs `signoff run signoff/fbc.toml --only lock,design,bench` and `signoff run signoff/fbc.toml --early` on the placed DEF.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `equiv`, `check-floorplan`, `picture`, and the testbench in either simulator, `bench-sim` and `bench-verilator`. Each stage writes one database under `build/fbc/` and is redone only when the content of its inputs changes.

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
