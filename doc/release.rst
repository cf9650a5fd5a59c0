LANNER-FBC releases
===================

A release is a commit of this repository, named by that commit. ``make signoff`` from a clean checkout of it rebuilds and signs off every layout that it holds.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Sign-off
   * - 1.0
     - 342fe52
     - ``build/fbc/``, final DEF sha256 99b63adbaefb
     - SIGNOFF PASS, run ``release-2``; rebuilt bit for bit and SIGNOFF PASS again in ``release-4``
   * - 1.1
     - 99b1bf7
     - ``build/fbc_eco1/``, the functional ECO of 1.1 on the 1.0 layout, final DEF sha256 3b767a909d0f
     - SIGNOFF PASS, run ``release-4``; ``check-slack-correlation`` open. Replaced by 1.2.
   * - 1.2
     - ba078bb
     - ``build/fbc_eco1/``, the same ECO made by the revised ECO stage, final DEF sha256 a8adf3951fa2
     - SIGNOFF PASS, run ``release-5``, every project check passed
   * - 2.0
     - 6a7299b
     - ``build/fbc_lp/``, laid out afresh from ``lp/rtl`` in 1.0's outline and pins, final DEF sha256 c1dc4bcfc223
     - SIGNOFF PASS, run ``release-8`` from a clean clone; ``lp-equiv-rtl`` open

Release 1.0's layout is pictured routed in ``route_1.0.png`` and placed in ``place_1.0.png`` (in this folder), from the release run ``release-1`` (the same layout as ``s5e``) without its supply straps: the eight bitmap banks turned along the north edge in facing pairs, the four count tables in the west band, the two edge-buffer macros along the south edge, and the signal wires of the cells between them. The ECO layouts of 1.1 and 1.2 look the same at this scale.

The commits after ba078bb change neither 1.0's nor 1.2's layout or sign-off configuration, and CI checks that both final DEFs keep their digests. The commits after 6a7299b change only documents, run records and one comment.

Release 2.0
-----------

Release 2.0 carries the repair of the register port after a short ``rst_n`` pulse (record regport-1) and is the low-power implementation of 1.2's function (specification, "Release 2.0"; records power-2, lp-flow-1, lp-flow-2). It is laid out afresh from ``lp/rtl`` by ``make lp-layout`` into ``build/fbc_lp/`` (final DEF sha256 c1dc4bcfc223 at 8 threads), in 1.0's outline with 1.0's pins, and signed off with ``signoff/fbc_lp.toml``. ``make signoff`` builds it and runs its whole sign-off with the project's checks; ``make signoff-1.2`` rebuilds and signs off 1.0 and 1.2 as ``release-5`` did, and CI checks that 1.0's and 1.2's final DEFs keep their digests.

Run ``release-8`` (record release-8) was ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of commit 6a7299b, with an empty ``build/`` and an empty HOME. It took 65 minutes.

- Layouts: it made 2.0's layout as in the working tree (c1dc4bcfc223) and 1.0's bit for bit (99b63adbaefb), whose abstract ``check-pins`` compares.
- 2.0: SIGNOFF PASS, 30 checks passed (``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable).
- Project checks: every one passed but ``lp-equiv-rtl``, which signoff/pending lists as open. ``check-slack-correlation``: 200 of 200 endpoints within 0.3 ns, largest difference -0.183 ns.
- Timing: setup slack +0.319, +1.692 and +2.282 ns and hold slack +0.352, +0.203 and +0.104 ns at slow, typical and fast.
- Power and supply: workload power 95.04 mW against the goal of 119, static IR drop 0.071%, clock skew 0.406 ns and latency 2.464 ns at slow (sign-off).
- 162,987 placed cells; bench 39.6 s of simulation; the pins are 1.0's (``check-pins``).

``make lp-check-views THREADS=8`` ran in the same checkout after the sign-off (run ``views-8``, 3 minutes), and every part passed: the abstract, the Liberty at each corner (largest difference -0.0039 ns against a tolerance of 0.010 ns), the SDC of both modes, the GDS view against the sign-off's report, and the netlist view, proved equal to 2.0's RTL.

Not run or open in 2.0
~~~~~~~~~~~~~~~~~~~~~~

- ``make lp-equiv-rtl``: the ``fbc_top`` part of the sequential proof against 1.2 with the repair is undecided (record lp-equiv-2).
- Mutant survivors 5, 9, 14 and 104 in ``release-8``, which counts the design's own bench alone, as a release does. 5 and 104 change no output in the lockstep (design review R36). The register-port bench's tag sweep catches 9 in runs that count the extra bench (``so-tag-mut``). 14 has no test.
- With the extra bench, the bench runs took 46 s together in ``so-tag-bench``, above the 40 s that the sign-off asks for.
- The kit's extra DRC rule sets were not run on 2.0's GDS (``[decks] extra_rules = false``, as for 1.0).

Release 1.2
-----------

Release 1.2 is release 1.1's function, the specification's stall rule, on a new ECO layout. The patches in ``eco/eco1/``, the ECO netlist, the edits, the frozen table and the sign-off configuration are those of 1.1. Only the ECO stage and the ECO's slack correlation changed (record eco-3):

- The first repair pass works on wires estimated from global routes by the kit's extraction rules, with the capacitance scaled for the slow corner. In 1.1 it worked on placement estimates, and the check's estimate was the flow's per-layer table, which reads short wires about 1.5 times heavier than extraction. The ECO's new logic is deep, and in 1.1 that left 10 of the 200 worst endpoints more than 0.3 ns apart (largest -0.476 ns).
- Electrical repair keeps to the ECO's own nets, and after the first pass setup and hold are repaired only where they miss the flow's margins (0.09 and 0.06 ns). The passes end when both margins are met.
- ``check-slack-correlation`` on the ECO layout estimates by the same rules file that the stage wrote.

1.2 replaces 1.1 for integration: its GDS and views differ from 1.1's, and its ports, pins, outline and clock tree are those of 1.0, as in 1.1.

Run ``release-5`` (record release-5) was ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of commit ba078bb, with an empty ``build/`` and an empty HOME. It took 127 minutes.

- Layouts: it rebuilt the 1.0 layout bit for bit (final DEF sha256 99b63adbaefb) and made the ECO layout as in the working tree (a8adf3951fa2).
- 1.0: SIGNOFF PASS, 30 checks passed. 1.2: SIGNOFF PASS, 31 checks passed, among them frozen, goals (14 of 14), DRC (main deck), LVS, rtl, equiv, gatesim, mutants and coverage.
- Project checks: every one passed on both layouts. ``check-slack-correlation`` on the ECO layout: 200 of 200, largest difference -0.234 ns.
- The ECO's frozen figures: 1,099 cells added and 336 removed, none of 1.0's cells resized or moved, 2,393 nets rerouted. Each is within its goal (at most 1,500, 400, 0, 0 and 2,500).
- 1.2 timing: setup slack +0.215, +1.810 and +2.271 ns and hold slack +0.250, +0.157 and +0.087 ns at slow, typical and fast.
- 1.2 power and supply: workload power 139.9 mW, static IR drop 0.085%, clock skew 0.235 ns.

The kit's extra DRC rule sets on the 1.2 GDS (run ``so-eco-decks4``, ``signoff/fbc_eco1_decks.toml`` with ``--only drc``, in the same checkout after the sign-offs): every set ran to the end with no marker, and the sign-off's drc check passed with 862 KLayout rules in 86 minutes. Set 0 took 76 minutes, set 1 12, set 2 30, set 3 24, set 4 41 and set 5 15.

Targets of 1.2
~~~~~~~~~~~~~~

The figures are from ``release-5`` at commit ba078bb unless they name another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - 1.2 measured
     - Run
   * - core clock
     - 127.5 MHz (7.843 ns) at slow 1.08 V, 125 C, 5% OCV, 0.24 ns setup uncertainty
     - setup +0.215 slow, +1.810 typical, +2.271 fast; hold +0.250, +0.157, +0.087 (1.0: +0.530, +1.813, +2.277; +0.239, +0.145, +0.087)
     - ``release-5`` slack
   * - stall rule
     - first record taken by t+8 with the FIFO empty; groups without fails not held
     - the runs ``stall_rule``, ``stall_reserve``, ``stall_backlog`` and ``stress`` pass at 4 lanes and at 8 (``make eco-lanes8``); worst latency of the stress tiles 8 cycles (1.0: 10)
     - ``release-5`` bench, eco-1
   * - scan cycles x lanes
     - at most 4,300
     - 1,040 x 4 = 4,160 at 4 lanes; 584 x 8 = 4,672 at 8 lanes (R27, not built)
     - ``release-5`` bench, eco-1
   * - record latency
     - at most 10 cycles
     - 8
     - ``release-5`` bench
   * - frozen layout
     - ports, pins, pin order, outline, placement, clock tree kept
     - passed; 336 cells removed, 2 registers and 1 clock buffer added, each by name
     - ``release-5`` frozen
   * - ECO size goals
     - cells added at most 1,500, removed 400, resized 0, moved 0, nets rerouted 2,500
     - 1,099 added, 336 removed, 0 resized, 0 moved, 2,393 nets rerouted (1.1: 995 and 2,319)
     - ``release-5`` goals
   * - static IR drop
     - at most 3% on each rail
     - 0.085% (1.02 mV); workload power 139.9 mW (1.0: 140.6)
     - ``release-5`` ir, power
   * - slack correlation
     - 200 worst endpoints within 0.3 ns
     - 1.0: 200 of 200, largest -0.099 ns; 1.2: 200 of 200, largest -0.234 ns (1.1: 190 of 200, -0.476 ns)
     - ``release-5``, eco-3

Views of 1.2
~~~~~~~~~~~~

``make eco-check-views THREADS=6`` ran in the checkout of ``release-5`` after the sign-offs (run ``views-5``, 5 minutes), and every part passed: the abstract, the Liberty at each corner (largest difference -0.005 ns against a tolerance of 0.010 ns), the SDC of both modes, the GDS view against the sign-off's report, and the netlist view, which the equivalence checker proved equal to the patched RTL. The chip team's notes, LANNER-FBC integration notes, give the figures of 1.2 where they differ from 1.0's.

Not run or open in 1.2
~~~~~~~~~~~~~~~~~~~~~~

- At 8 lanes the throughput tile misses the scan goal (design review R27). 1.2 is built at 4 lanes.
- The bench's twelve entries took 43.9 s of simulation together in the ECO's sign-off, a little over the 40 s that the sign-off asks for.
- The register port answers a held access again after a short ``rst_n`` pulse (the defect that 2.0 repairs, record regport-1). 1.0 and 1.2 keep it in their layouts.
- The reset from ``u_core_reset_sync`` reaches the banks' read data registers through a chain of about 40 repair buffers (record closure-1).
- The list of the sequencer's changed points rests on the equivalence checker finding no further difference in 300 s. The layout's ``rtl`` and ``equiv-routed`` checks are what show it whole.

Commit 4c6db67 was the first candidate for 1.1 (ECO layout 4e6297bcac8b). Its release run ``release-3`` gave SIGNOFF FAIL on the goal ``nets_rerouted`` alone. It is not a release.

Release 1.1
-----------

What changed
~~~~~~~~~~~~

Release 1.1 keeps the specification's stall rule (LANNER-FBC specification, "Release 1.1"; design review R25 and R26). The RTL and testbench changes are patches in ``eco/eco1/`` that make applies to a copy under ``build/``, so ``rtl/``, ``tb/``, ``constraints/`` and the flow stay as released and the 1.0 layout still rebuilds bit for bit. The change went into the signed-off 1.0 database as a functional ECO (record eco-1). The patched RTL's changed cones were copied in, the released logic that lost its loads was removed, and the new cells were placed in the room that fill left, with every cell of 1.0 locked in place and size. 1.0 has no spare cells, so this is a placement ECO, not a metal-only one. The sign-off's synthesized netlist of 1.1 is the ECO netlist: 1.0's synthesized netlist with the same edits.

The ECO's frozen figures (sign-off, run ``release-4``): 995 cells added and 336 removed; none of 1.0's cells was resized or moved; 2,319 nets rerouted. Every figure is within its goal (at most 1,500, 400, 0, 0 and 2,500).

- The added cells are the copied cones, the two lead registers that synthesis of 1.0 had dropped, one clock buffer before them, and repair cells.
- In each detailed route of the stage, every kept net gives way last (record eco-2). Without that, the router moved 1,013 kept nets to make way for new wires, and the first ECO layout had 3,048 nets rerouted.
- Ports, pins, pin order, outline, placement and clock tree are kept, except for the cells that ``signoff/fbc_eco1_frozen.toml`` lists by name.

The release run
~~~~~~~~~~~~~~~

Run ``release-4`` (record release-4) was ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of commit 99b1bf7, with an empty ``build/`` and an empty HOME. It took 116 minutes.

- Layouts: it rebuilt the 1.0 layout bit for bit (final DEF sha256 99b63adbaefb) and made the ECO layout as in the working tree (3b767a909d0f).
- 1.0: SIGNOFF PASS, 30 checks passed.
- 1.1: SIGNOFF PASS, 31 checks passed, among them frozen, goals (14 of 14), DRC (main deck), LVS, rtl, equiv, gatesim, mutants and coverage.
- Project checks: every one passed on both layouts, except ``check-slack-correlation`` on the ECO's, which is listed.
- 1.1 timing: setup slack +0.192, +1.813 and +2.276 ns and hold slack +0.274, +0.170 and +0.092 ns at slow, typical and fast. 1.0 has +0.530, +1.813 and +2.277 ns and +0.239, +0.145 and +0.087 ns.
- 1.1 power and supply: workload power 139.9 mW (1.0: 140.6); static IR drop 0.085%.
- The kit's extra DRC rule sets on the 1.1 GDS (run ``so-eco-decks3``, ``signoff/fbc_eco1_decks.toml`` with ``--only drc``, in the same checkout after the sign-offs): every set ran to the end with no marker, and the sign-off's drc check passed with 862 KLayout rules in 78 minutes. Set 0 took 69 minutes, set 1 11, set 2 24, set 3 22, set 4 32 and set 5 15. On the first ECO layout (``so-eco-decks2``), sets 0, 3 and 5 had been stopped before they ended.

Views
~~~~~

``make eco-views`` writes the same set of views as for 1.0 under ``build/fbc_eco1/views/``, and ``make eco-check-views`` reads them back. In the checkout of ``release-4`` (run ``views-4``), every part passed: the abstract, the Liberty at each corner, the SDC of both modes, the GDS view against the sign-off's report, and the netlist view, which the equivalence checker proved equal to the patched RTL in 24 minutes. The chip team's notes, LANNER-FBC integration notes, give the figures of 1.1 where they differ from 1.0's.

Not run or open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The project's ``check-slack-correlation`` fails on the ECO layout of 1.1: 190 of 200 endpoints are within 0.3 ns. The flow's estimate reads short wires heavy, and the ECO's new logic is deep. Release 1.2 closes it with a revised ECO stage (record eco-3).
- At 8 lanes the throughput tile misses the scan goal (design review R27). 1.1 is built at 4 lanes.

Release 1.0
-----------

Release 1.0 is commit 342fe52 and is signed off: SIGNOFF PASS under the release bars (run ``release-2``). The release run from a clean checkout of e8e8eb4 (``release-1``) failed only the record check, for a figure without its row in ``runs/signoff.csv``, which commit 342fe52 added; ``release-2`` ran the sign-off again in that checkout after pulling it, on the same layout. The 1.1 release run, ``release-4``, rebuilt the 1.0 layout from an empty ``build/`` at commit 99b1bf7, bit for bit (final DEF sha256 99b63adbaefb). Its whole sign-off under the release bars gave SIGNOFF PASS again, with 30 checks passed. ``release-3`` had done the same rebuild at 4c6db67.

``release-1`` passed 29 checks of the sign-off under the release bars, DRC (main deck) and LVS among them, and every project check. Setup slack is +0.530, +1.813 and +2.277 ns at the slow, typical and fast corners, hold slack +0.239, +0.145 and +0.087 ns. Workload power is 140.6 mW and the static IR drop 0.086% on VDD. ``make views`` and ``make check-views`` passed in the same checkout (record views-2); their files are listed below and lie under ``build/fbc/views/``.

============================== ==================================================
View                           File
============================== ==================================================
layout                         ``fbc_top.gds``
abstract                       ``fbc_top.lef``
timing models                  ``fbc_top_slow.lib``, ``fbc_top_typ.lib``, ``fbc_top_fast.lib``
netlist                        ``fbc_top.v``
parasitics                     ``fbc_top_slow.spef``, ``fbc_top_typ.spef``, ``fbc_top_fast.spef``
constraints                    ``fbc_top_func.sdc``, ``fbc_top_shift.sdc``
============================== ==================================================

The flow and its two tables come with the sources: the per-layer R and C table in ``flow/layer_rc.tcl``, derived as the LANNER-FBC specification, "Routing layers and wire values", says, and the setup margin carried at each stage in ``doc/setup_margins.rst`` (``doc/setup_margins_eco1.rst`` for 1.1).
