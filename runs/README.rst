Runs
====

One row a run. Slack is at the slow corner (hold at the fast corner) with 5% OCV and the SDC's uncertainty. Overflow is the global router's, in tracks over the hard capacity; DRC is the detailed router's count at the end. Area is the cell area with macros, and the utilization of the core. Each run that decided something has a record of its own.

``signoff.csv`` holds the sign-off's recorded figures. The sign-off command writes it (``signoff run signoff/fbc.toml --only bench,size,placement,routing,power,slack,exceptions,goals --record``, run ``so-rec`` on layout ``route-5``; the rows of ``fbc_eco1`` by ``signoff run signoff/fbc_eco1.toml --only equiv,frozen,size,bench,placement,routing,power,slack,clocks,exceptions,constrained,goals --record``, run ``so-eco-rec9`` on ECO layout a8adf3951fa2, in the checkout of ``release-5``); it is not edited by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS ns
     - TNS ns
     - Hold WNS ns
     - Overflow
     - DRC
     - Area
     - Record
   * - sizing-1
     - 9acdec3, at 8 and 4 lanes
     - synthesis
     - estimate met by 0.10 (4 lanes)
     - \-
     - \-
     - \-
     - \-
     - 4.64 and 3.62 mm2
     - sizing-1
   * - bench-r12
     - 8e010f7 and its parent
     - testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r12-latency
   * - trial-1
     - RTL 8e010f7, flow 88421a1
     - detailed route, extraction
     - -2.157 (extracted), -1.60 (global route), -1.10 (tree)
     - -33.7
     - -0.046
     - 0 (529 over the adjusted capacity)
     - 0
     - about 65%
     - trial-1
   * - place-1
     - 9e04247
     - placement, scan stitched
     - -0.948
     - -126.7
     - \-
     - \-
     - \-
     - 4.06 mm2, 64.4%
     - place-1
   * - place-2
     - 501c2f0
     - placement, scan stitched
     - +0.313
     - 0
     - \-
     - \-
     - \-
     - 4.10 mm2, 64.4%
     - place-2
   * - scan-1
     - 501c2f0
     - scan shift simulation of the placed netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - PASS, 17 chains, 20,436 flops
   * - mutants-1, mutants-2
     - before 501c2f0; 71b8490
     - mutant check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants-1
   * - mutants-3
     - 046542f
     - mutant check, bench and coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants-2
   * - route-1
     - 5a104b7 (RTL with the changes of review rows R15 to R19, backed out since in f0ae5ed)
     - GDS
     - \-0.015 (extracted, after the ECO)
     - \-0.015
     - +0.078
     - 0
     - 0
     - \-
     - route-1
   * - route-2
     - 50ac9ce
     - GDS
     - \-0.115 (extracted, after the ECO)
     - \-0.124
     - +0.064
     - 0
     - 0
     - 4.10 mm2, 65% after placement
     - route-2
   * - route-3
     - 2e73ae1
     - GDS, whole sign-off ``so-full1``
     - \-0.311
     - \-0.818
     - +0.085
     - 0
     - 0
     - 4.10 mm2, 65% after placement
     - route-3
   * - route-4
     - route-3 with the changes of 1704f63 in part
     - GDS
     - \-0.233
     - \-0.652
     - +0.057
     - 0
     - 0
     - 4.10 mm2, 65% after placement
     - route-4
   * - route-5
     - 1704f63
     - GDS
     - +0.104
     - 0
     - +0.090
     - 0
     - 0
     - 4.10 mm2, 65% after placement
     - route-5
   * - so-full1
     - 2e6c8ac, layout route-3
     - whole sign-off, stopped after 95 minutes
     - not timed (parasitics file refused)
     - \-
     - \-
     - \-
     - 0 (front-end, wells, extra sets 1 and 2)
     - \-
     - signoff-1
   * - so-full2
     - ff8a899, layout route-5
     - whole sign-off, SIGNOFF FAIL (slack, record)
     - +0.581
     - not reported
     - \-0.039
     - \-
     - 0 (main deck)
     - 2.65 mm2 cells, die 6.47 mm2
     - signoff-1
   * - s5a
     - 6cc193e
     - GDS
     - +0.188 (flow), +0.433 (sign-off so-s5a)
     - 0
     - +0.102 (flow), +0.125 (sign-off)
     - not kept
     - 1
     - 63% after placement
     - closure-1
   * - s5b
     - 7f99f2c
     - GDS
     - +0.347 (flow), +0.552 (sign-off so-s5b)
     - 0
     - +0.069 (flow), +0.096 (sign-off)
     - 0 hard, 416 edges over the adjusted capacity
     - 0
     - 4.04 mm2, 63% after placement
     - closure-1
   * - s5c
     - ed07323, ECO seed of 37bac4f
     - GDS
     - +0.494 (flow)
     - 0
     - +0.067 (flow)
     - not kept
     - 1
     - \-
     - closure-1
   * - s5d
     - 37bac4f
     - GDS
     - +0.606 (flow), +0.551 (sign-off so-s5d)
     - 0
     - +0.091 (flow), +0.083 (sign-off)
     - 0 hard, 595 edges over the adjusted capacity
     - 0
     - 4.03 mm2, 63% after placement
     - closure-1
   * - s5e
     - 60650da (RTL of ddedab7)
     - GDS
     - +0.592 (flow), +0.530 (sign-off so-rec5)
     - 0
     - +0.100 (flow), +0.087 (sign-off)
     - 0 hard, 393 edges over the adjusted capacity
     - 0
     - 4.04 mm2, 63% after placement; cells 2.56 mm2
     - closure-1
   * - views-1
     - 952b68e, layout route-5
     - hand-off views written and read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - views-1
   * - views-2
     - e8e8eb4, layout release-1 (as s5e)
     - hand-off views written and read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - views-2
   * - so-rec5
     - configuration of e8e8eb4, layout s5e
     - sign-off --only bench, size, placement, routing, power, slack, electrical, clocks, exceptions, goals --record
     - +0.530
     - not reported
     - +0.087
     - \-
     - \-
     - 2.56 mm2 cells, die 6.47 mm2
     - closure-1
   * - so-rec6
     - 342fe52, layout s5e
     - sign-off --only constrained --record
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1
   * - release-1
     - e8e8eb4, clean clone
     - make signoff (GDS, whole sign-off under the release bars, project checks), SIGNOFF FAIL (record: one row missing)
     - +0.530
     - not reported
     - +0.087
     - 0 hard
     - 0 (router), 0 (main deck)
     - 2.56 mm2 cells, die 6.47 mm2
     - release-1
   * - release-2
     - 342fe52, in the checkout of release-1
     - whole sign-off under the release bars and project checks, SIGNOFF PASS
     - +0.530
     - not reported
     - +0.087
     - 0 hard
     - 0 (router), 0 (main deck)
     - 2.56 mm2 cells, die 6.47 mm2
     - release-1
   * - eco-1
     - b31f334 to 4c6db67
     - functional ECO of 1.1 on the 1.0 layout, finish and GDS; last layout 4e6297bcac8b, sign-off runs ``so-eco-rec7`` and ``so-eco-rtl``
     - +0.082 flow, +0.213 sign-off
     - 0.000
     - +0.111 flow, +0.092 sign-off
     - \-
     - 0 (router)
     - 2.57 mm2 cells; 1,039 cells added, 336 removed, 3,048 nets rerouted
     - eco-1

   * - release-3
     - 4c6db67
     - clean clone, both layouts rebuilt; ECO's whole sign-off under the release bars (SIGNOFF FAIL: goals, nets_rerouted), 1.0's stopped after 20 passed checks
     - +0.213 sign-off (1.1)
     - 0.000
     - +0.092 sign-off (1.1)
     - \-
     - 0 (router), 0 (main deck)
     - 2.57 mm2 cells, die 6.47 mm2
     - release-3
   * - eco-2
     - 99b1bf7
     - ECO stage with kept nets giving way last (four attempts against the router's ripple), finish and GDS; layout 3b767a909d0f, sign-off run ``so-eco-fn1`` (frozen, goals, slack, electrical)
     - +0.077 flow, +0.192 sign-off
     - 0.000
     - +0.111 flow, +0.092 sign-off
     - \-
     - 0 (router)
     - 995 cells added, 336 removed, 2,319 nets rerouted
     - eco-2
   * - release-4
     - 99b1bf7
     - clean clone, both layouts rebuilt; both whole sign-offs under the release bars, one after the other: SIGNOFF PASS for 1.0 and 1.1; views of 1.1 written and read back (``views-4``); extra DRC rule sets on the 1.1 GDS (``so-eco-decks3``)
     - +0.530 (1.0), +0.192 (1.1) sign-off
     - 0.000
     - +0.087 (1.0), +0.092 (1.1) sign-off
     - \-
     - 0 (router), 0 (main deck)
     - 2.57 mm2 cells, die 6.47 mm2
     - release-4
   * - eco-3
     - ee97988 to ba078bb
     - ECO stage against the slack correlation miss: seven changes to the stage tried on its database (exp6 to exp8, exp10 to exp13), estimates compared on both finished layouts (exp9); the stage of ba078bb makes ECO layout a8adf3951fa2, sign-off run ``so-eco-fn2`` (frozen, goals, slack, electrical)
     - +0.102 flow, +0.215 sign-off
     - 0.000
     - +0.104 flow, +0.087 sign-off
     - \-
     - 0 (router)
     - 1,099 cells added, 336 removed, 2,393 nets rerouted; slack correlation 200 of 200
     - eco-3
   * - release-5
     - ba078bb
     - clean clone, both layouts rebuilt; both whole sign-offs under the release bars, one after the other: SIGNOFF PASS for 1.0 and 1.2, every project check passed on both; views of 1.2 written and read back (``views-5``); extra DRC rule sets on the 1.2 GDS (``so-eco-decks4``)
     - +0.530 (1.0), +0.215 (1.2) sign-off
     - 0.000
     - +0.087 (1.0), +0.087 (1.2) sign-off
     - \-
     - 0 (router), 0 (main deck)
     - 2.57 mm2 cells, die 6.47 mm2
     - release-5
   * - power-1
     - 2ac35cd
     - sign-off power group alone on 1.2's ECO layout a8adf3951fa2 (run ``so-eco-pwr``), broken down by kind, unit, register group and SRAM port
     - \-
     - \-
     - \-
     - \-
     - \-
     - 139.9 mW: clock tree 45.1, flops 74.8, macros 16.1, logic 4.0
     - power-1
   * - bench-1
     - 2ac35cd to d1fcd1e, bench of 823e883
     - testbench: 1.2's bench twice in the sign-off (``so-rep1``, ``so-rep2``) and twice by ``make eco-bench-verilator``, every line the same; eco-1's first stress figures reproduced by 1.1's first stress run (``so-rep3``); the stall entry twice in the team's simulator (``so-rep4``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - stress scan cycles 1,510, 1,478, 1,444 and 1,912 in every run; bench time 41.4 to 47.4 s against 40
     - bench-1
   * - lp-equiv-1
     - 2.0's RTL at d15cb39 (and at 2ac35cd), target of 44020cf
     - RTL: 2.0 against 1.2 from reset by ``make lp-equiv-rtl``, five gated units, four lanes and ``fbc_top`` with them as boxes
     - \-
     - \-
     - \-
     - \-
     - \-
     - units and lanes EQUIVALENT; ``fbc_top`` UNDECIDED in 1,800 s (window row gates, edge buffer read enable); at 2ac35cd every part EQUIVALENT
     - lp-equiv-1
   * - lp-equiv-2
     - 2.0's RTL at e5fc9a7, target of 0ba7972, boxes bench of c90a46f
     - RTL: 2.0 against 1.2 with the register-port repair from reset by ``make lp-equiv-rtl``, by part; the boxed ``fbc_top`` part driven in simulation (``make lp-equiv-boxes``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - units and lanes EQUIVALENT (160 s); ``fbc_top`` UNDECIDED in 900 s, its claim does not hold with the record unit and macros as boxes (view differs for 3 cycles); with the scan's end held back in both sequencers still UNDECIDED; ``lp-equiv-rtl-bad`` finds its case
     - lp-equiv-2
   * - lp-flow-1
     - 1.2's RTL at f567c4c; 2.0's RTL at 067dc39 with the flow of e3d4fcf
     - GDS of release 2.0 (``make lp-layout``), sign-off slack, electrical, structure and clocks groups (``so-lp-1`` to ``so-lp-3``), project checks (``make lp-checks``)
     - +0.372 (sign-off, 2.0's RTL)
     - 0
     - +0.078 (sign-off)
     - \-
     - 0 (router); 2 antenna nets
     - 159,435 cells without fill
     - lp-flow-1
   * - lp-flow-2
     - 2.0's RTL at 067dc39 with the flows of 876122e, ee23685 and 24b7ee3
     - GDS of release 2.0 (``make lp-layout``) in ``build/fbc_lp_flow``, sign-off slack, electrical and clocks groups (``so-flow-1`` to ``so-flow-3``), power group (``so-flow-4``), project checks (``make lp-checks``)
     - +0.372 (sign-off)
     - 0
     - +0.082 (sign-off)
     - \-
     - 0 (router); 0 antenna nets
     - 99.61 mW workload power
     - lp-flow-2
   * - regport-1
     - 2.0's RTL before and at e5fc9a7; 1.2's patched RTL
     - register-port reset bench (``make check-regport-reset``, ``-1.2``, ``-bad``), locked bench (``so-lp-bench1`` to ``so-lp-bench3``), lockstep
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3 of 3 sweeps fail before the repair and on 1.2, pass after it; locked bench 16 of 16
     - regport-1
   * - release-6
     - 5bccf03, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``: 2.0's layout b2e7183d4246, whole sign-off and project checks
     - +0.503 (sign-off)
     - 0
     - +0.081 (sign-off)
     - \-
     - 0
     - 157,118 placed cells; 99.53 mW; SIGNOFF FAIL on record alone; check-pins and check-slack-correlation FAIL
     - release-6
   * - power-2
     - 9510bbd, layout f318bdfd7409 (``so-lp-rec``)
     - power breakdown of 2.0 against 1.2
     - \-
     - \-
     - \-
     - \-
     - \-
     - 95.30 mW; the six planned changes saved 51.83 mW against 46 estimated
     - power-2
   * - release-7
     - a0d0d18 (layout of 9510bbd)
     - ``make signoff SIGNOFF_FLAGS=--release`` in the working tree: 2.0's layout f318bdfd7409, whole sign-off and project checks; then ``make lp-check-views``
     - +0.175 (sign-off)
     - 0
     - +0.065 (sign-off)
     - \-
     - 0
     - 156,505 placed cells; 95.30 mW; SIGNOFF PASS; check-slack-correlation and lp-equiv-rtl open; views pass
     - release-7
   * - lp-corr-A
     - 8419912 with a slew limit of 0.75 ns
     - 2.0 layout and ``check-slack-correlation``, 8 threads
     - +0.307 (flow, extracted)
     - 0
     - +0.099 (flow, fast)
     - \-
     - 1 (Metal2 spacing at bank 1)
     - 199 of 200 within 0.3 ns, largest -0.399 ns (``rec_data[55]``); check-route FAIL
     - lp-corr-1
   * - lp-corr-B
     - as lp-corr-A, slew limit 0.6 ns, 4 threads
     - 2.0 layout and ``check-slack-correlation``
     - +0.360 (flow, extracted)
     - 0
     - +0.079 (flow)
     - \-
     - 2 (Metal2 spacing at bank 1)
     - 200 of 200, largest -0.299 ns
     - lp-corr-1
   * - lp-corr-A2
     - as lp-corr-A, with output port registers
     - 2.0 layout and ``check-slack-correlation``, 8 threads
     - \-
     - \-
     - \-
     - \-
     - 0
     - 198 of 200, largest -0.557 ns (``pick_class_q[1]``)
     - lp-corr-1
   * - lp-corr-F
     - 50d7c94 (slew limit 0.6 ns, output port registers)
     - 2.0 layout c1dc4bcfc223 and ``make lp-checks``, 8 threads, twice
     - +0.180 (flow, extracted)
     - 0
     - +0.110 (flow)
     - \-
     - 0
     - 200 of 200, largest -0.183 ns; every project check of ``lp-checks`` passed
     - lp-corr-1
   * - so-tag-mut
     - c167530
     - ``signoff run signoff/fbc_lp.toml --only mutants`` with the register-port bench's tag sweep
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant 9 caught by the tag sweep; survivors 5, 14 and 104; bench runs 46 s with the extra bench (``so-tag-bench``)
     - \-
   * - so-lp-rec2
     - 50d7c94, layout c1dc4bcfc223
     - ``signoff run signoff/fbc_lp.toml --only size,bench,placement,routing,power,slack,clocks,exceptions,constrained,goals --record``
     - +0.319 (sign-off)
     - 0
     - +0.104 (sign-off)
     - \-
     - 0
     - 95.04 mW; rows of ``fbc_lp`` in signoff.csv
     - \-
   * - release-8
     - 6a7299b, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``: 2.0's layout c1dc4bcfc223 and 1.0's, whole sign-off and project checks; then ``make lp-check-views`` (``views-8``)
     - +0.319 (sign-off)
     - 0
     - +0.104 (sign-off)
     - \-
     - 0
     - 162,987 placed cells; 95.04 mW; SIGNOFF PASS; lp-equiv-rtl open; views pass
     - release-8
