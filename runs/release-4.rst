release-4
=========

Run ``release-4`` is ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of commit 99b1bf7, with an empty ``build/`` and an empty HOME, started at 22:03 UTC on 2026-12-23 with nothing else heavy on the machine. It is the first run of the sequential ``make signoff``: it rebuilt the 1.0 layout, made the ECO layout beside 1.0's whole sign-off, then ran the ECO's whole sign-off. It ended at 23:59, after 116 minutes, with both sign-offs passed.

- 1.0 layout: final DEF sha256 99b63adbaefb, bit for bit as released. GDS at 22:07.
- ECO layout: final DEF sha256 3b767a909d0f, the same as in the working tree (record eco-2). GDS at 22:16.
- Memory: one whole sign-off at a time, as ``make signoff`` now runs them. The system stopped nothing.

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

The last lines of the sign-off (3,443 s)::

    PASS  rtl          7 of 7 items passed, 3443 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.530, +1.813 and +2.277 ns and hold slack +0.239, +0.145 and +0.087 ns at slow, typical and fast; workload power 140.6 mW. These are release-2's figures.

1.1 (``signoff/fbc_eco1.toml``)
-------------------------------

The project checks on the ECO layout::

    PASS eco1-check-route
    PASS eco1-equiv-routed
    PASS eco1-check-clock-tree
    PASS eco1-check-outline
    PASS eco1-check-layer-rc
    OPEN eco1-check-slack-correlation: see build/fbc_eco1/check-slack-correlation.log
    PASS eco1-scan-shift-final
    PASS eco1-reset-x-final
    PASS eco1-margin-table

``check-slack-correlation`` found 190 of 200 endpoints within 0.3 ns, with the largest difference -0.476 ns. It is listed in ``signoff/pending`` with its cause. ``scan-shift-final``: 17 chains, 20,441 flops.

The last lines of the sign-off (3,249 s)::

    PASS  frozen       7 of 7 items passed, 673 s
    ...
    PASS  lvs          12 of 12 items passed, 2406 s
    PASS  drc          3 of 3 items passed, 2470 s
    ...
    PASS  gatesim      24 of 24 items passed, 2699 s
    PASS  ir           2 of 2 items passed, 2786 s
    PASS  routing      6 of 6 items passed, 2890 s
    PASS  mutants      2 of 2 items passed, 3201 s
    PASS  rtl          7 of 7 items passed, 3249 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS fbc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO's figures:

============================= ==================== ==================== ====================
Figure                        slow                 typical              fast
============================= ==================== ==================== ====================
setup slack (func)            +0.192 ns            +1.813 ns            +2.276 ns
hold slack (func)             +0.274 ns            +0.170 ns            +0.092 ns
============================= ==================== ==================== ====================

- Frozen: cells added 995, removed 336, resized 0, moved 0; nets rerouted 2,319. Every goal is met (goals 14 of 14).
- Workload power 139.9 mW. Static IR drop 0.085% (1.02 mV). Clock skew 0.236 ns. Cell area 2,568,365 um2.
- The sign-off's record check compared these figures with the rows of ``runs/signoff.csv`` and found them within its 2% bars. Those rows had been recorded on the earlier ECO layout 4e6297bcac8b (run ``so-eco-rec7``). The setup slack at slow moved from +0.213 to +0.192 ns. Afterwards, run ``so-eco-rec8`` recorded the ECO's rows again on this layout, in the working tree of commit 0c8767d (``--only equiv,frozen,size,bench,placement,routing,power,slack,clocks,exceptions,constrained,goals --record``: 12 checks passed, 27 figures written).

The margin table of each layout is in ``doc/setup_margins.rst`` and ``doc/setup_margins_eco1.rst``. The make run wrote the ECO's table with a note that the sign-off had read another final.def. That note was wrong: the ECO's report also names 1.0's final.def, its frozen start. The generator now matches files by their full path (commit 75718a9), and both tables were written again from this run's reports.

Views (``views-4``)
-------------------

After the sign-offs, ``make eco-check-views THREADS=4`` ran in the same checkout, and every part passed:

- ``check-views-abstract``: the outline is 3,003.84 x 2,154.60 um, as the die, and the abstract has 266 signal pins for the layout's 266 ports.
- ``check-views-liberty-slow``, ``-typ`` and ``-fast``: 496 port checks were compared. The largest difference is -0.0026 ns, against a tolerance of 0.010 ns.
- ``check-views-sdc-func`` and ``-shift``: the port delays are plain numbers, and the slacks match within 0.001 ns.
- ``check-views-gds``: the view's sha256 is f6700b19fce40d21, the file that the sign-off's DRC and LVS passed.
- ``check-views-netlist``: EQUIVALENT (exit 0), after 24 minutes of its 30.

The netlist view's proof took the patched resynthesis's stages as hints. Commit f300ca1 gives ``eco-check-views`` the ECO's project-check settings: 1.0's stages as hints, as ``equiv-routed`` takes them, and an hour's budget.

In the models, the ``clk`` least period is 7.766, 4.833 and 3.226 ns at slow, typical and fast. The ``clk`` insertion at slow runs from 1.371 to 1.755 ns, taken from the first column of the clock tree path tables.

Extra DRC rule sets (``so-eco-decks3``)
---------------------------------------

After the sign-offs, ``signoff run signoff/fbc_eco1_decks.toml --only drc --out build/so-eco-decks3`` ran in the same checkout, on the GDS of this run (sha256 f6700b19fce40d21). It started at 00:12 UTC on 2026-12-24, and the extra sets began at 00:21. Nothing else heavy ran beside it. The only other jobs were the views check and the netlist-view proof of commit f300ca1 in the working tree.

::

    PASS  drc          3 of 3 items passed, 4664 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The run held the GDS to the database (0 shapes missing, 0 cells differ) and ran 862 KLayout rules with no marker. Each extra set ended with "Number of DRC errors for maximum rule set: 0":

====== ===========
Set    Minutes
====== ===========
0      69
1      11
2      24
3      22
4      32
5      15
====== ===========

On the first ECO layout (``so-eco-decks2``), sets 0, 3 and 5 were stopped before they ended. They ran beside the release run there.
