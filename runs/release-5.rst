release-5
=========

Run ``release-5`` is ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of commit ba078bb, with an empty ``build/`` and an empty HOME, started at 03:35 UTC on 2026-12-24 with nothing else heavy on the machine. Commit ba078bb changes only the ECO stage and the ECO's slack correlation (record eco-3), so the run rebuilt the 1.0 layout, made the new ECO layout beside 1.0's whole sign-off, then ran the ECO's whole sign-off. It ended at 05:42, after 127 minutes, with both sign-offs passed and every project check passed on both layouts.

- 1.0 layout: final DEF sha256 99b63adbaefb, bit for bit as released. GDS at 03:39.
- ECO layout: final DEF sha256 a8adf3951fa2, the same as in the working tree (record eco-3). GDS at 03:48, sha256 b7c681578a690173.
- Memory: one whole sign-off at a time. The system stopped nothing.

1.0 (``signoff/fbc.toml``)
--------------------------

The project checks::

    PASS check-route
    PASS equiv-routed
    PASS check-clock-tree
    PASS check-outline
    PASS check-layer-rc
    PASS check-slack-correlation
    PASS scan-shift-final
    PASS reset-x-final
    PASS margin-table

The last lines of the sign-off (3,645 s)::

    PASS  rtl          7 of 7 items passed, 3645 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.530, +1.813 and +2.277 ns and hold slack +0.239, +0.145 and +0.087 ns at slow, typical and fast; workload power 140.6 mW. These are release-2's figures.

The ECO (``signoff/fbc_eco1.toml``)
-----------------------------------

The project checks on the ECO layout::

    PASS eco1-check-route
    PASS eco1-equiv-routed
    PASS eco1-check-clock-tree
    PASS eco1-check-outline
    PASS eco1-check-layer-rc
    PASS eco1-check-slack-correlation
    PASS eco1-scan-shift-final
    PASS eco1-reset-x-final
    PASS eco1-margin-table

``check-slack-correlation``, with the rules estimate that the ECO stage repaired on: 200 of 200 endpoints within 0.3 ns, largest difference -0.234 ns, mean size 0.036 ns. ``scan-shift-final``: 17 chains, 20,441 flops. ``check-clock-tree``: ``clk`` latest sink 1.848 ns (limit 3.0 ns), skew 0.360 ns by the flow's extraction (limit 0.6 ns).

The last lines of the sign-off (3,674 s)::

    PASS  frozen       7 of 7 items passed, 755 s
    ...
    PASS  lvs          12 of 12 items passed, 2684 s
    PASS  drc          3 of 3 items passed, 2825 s
    ...
    PASS  gatesim      24 of 24 items passed, 3091 s
    PASS  routing      6 of 6 items passed, 3154 s
    PASS  ir           2 of 2 items passed, 3236 s
    PASS  mutants      2 of 2 items passed, 3546 s
    PASS  rtl          7 of 7 items passed, 3674 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS fbc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO's figures, against those of release 1.1 (``release-4``):

============================= ============================= =============================
Figure                        ECO of ba078bb                ECO of 99b1bf7
============================= ============================= =============================
setup slack (func)            +0.215, +1.810, +2.271 ns     +0.192, +1.813, +2.276 ns
hold slack (func)             +0.250, +0.157, +0.087 ns     +0.274, +0.170, +0.092 ns
cells added, removed          1,099, 336                    995, 336
cells resized, moved          0, 0                          0, 0
nets rerouted (at most 2,500) 2,393                         2,319
workload power                139.9 mW                      139.9 mW
static IR drop                0.085% (1.02 mV)              0.085% (1.02 mV)
clock skew                    0.235 ns                      0.236 ns
cell area                     2,569,359 um2                 2,568,365 um2
slack correlation             200 of 200, -0.234 ns         190 of 200, -0.476 ns
============================= ============================= =============================

Slacks are at slow, typical and fast. Every goal is met (goals 14 of 14). The record check compared the figures with the rows of ``runs/signoff.csv``, which were recorded on the ECO layout of 99b1bf7, and found them within its 2% bars (a slack within 2% of the period).

The bench's twelve entries ran for 43.9 s of simulation together in this sign-off, as Verilator reports each run's wall time, and the 1.0 bench for 24.5 s.

The margin table of each layout was written again from this run's reports, with the run's name, into ``doc/setup_margins.rst`` and ``doc/setup_margins_eco1.rst``.

Views (``views-5``)
-------------------

After the sign-offs, ``make eco-check-views THREADS=6 CHECK_THREADS=4`` ran in the same checkout, with an empty HOME, in 4 minutes 49 seconds, and every part passed:

- ``check-views-abstract``: the outline is 3,003.84 x 2,154.60 um, as the die, and the abstract has 266 signal pins for the layout's 266 ports.
- ``check-views-liberty-slow``, ``-typ`` and ``-fast``: 496 port checks were compared at each corner. The largest difference is -0.0050 ns, at ``scan_out[11]``, against a tolerance of 0.010 ns.
- ``check-views-sdc-func`` and ``-shift``: the port delays are plain numbers, and the slacks match within 0.001 ns.
- ``check-views-gds``: the view is the GDS whose digest the ECO's sign-off report holds, from a report in which DRC and LVS passed.
- ``check-views-netlist``: EQUIVALENT (exit 0).

In the models, the ``clk`` least period is 7.741, 4.726 and 3.163 ns at slow, typical and fast (1.1: 7.766, 4.833 and 3.226 ns). The ``clk`` insertion at slow runs from 1.371 to 1.754 ns, taken from the first column of the clock tree path tables.

CI
--

``.ci/run`` in a clean clone of commit f41a8b6, with an empty HOME, beside the extra DRC run: ``make ci passed`` in 26 minutes 19 seconds, the ECO stage and ``check-route`` on the ECO layout among it.

Extra DRC rule sets (``so-eco-decks4``)
---------------------------------------

After the sign-offs, ``signoff run signoff/fbc_eco1_decks.toml --only drc --out build/so-eco-decks4 -j 6`` ran in the same checkout, on the 1.2 GDS of this run (sha256 b7c681578a690173). It started at 05:56 UTC, beside the record run ``so-eco-rec9`` and then the CI run, and ended at 07:22::

    PASS  drc          3 of 3 items passed, 5157 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The run held the GDS to the database (0 shapes missing, 0 cells differ) and ran 862 KLayout rules with no marker. Each extra set ended with "Number of DRC errors for maximum rule set: 0":

====== ======= ===========
Set    Start   Minutes
====== ======= ===========
0      06:05   76
1      06:05   12
2      06:05   30
3      06:47   24
4      06:05   41
5      06:43   15
====== ======= ===========
