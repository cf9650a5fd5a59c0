eco-3
=====

Release 1.1's ECO layout against the specification's slack correlation target: estimated slack after global routing within 0.3 ns of extracted slack on the 200 worst setup endpoints. On the ECO layout 3b767a909d0f (commit 99b1bf7) ``check-slack-correlation`` gave 190 of 200 within 0.3 ns, with the largest difference -0.476 ns, while 1.0's layout gave 200 of 200. This record finds where the difference came from and changes the ECO stage until it met the target within the ECO's goals. The stage of commit ba078bb gives ECO layout a8adf3951fa2 with 200 of 200. It is release 1.2.

Where the difference lay
------------------------

The ten failing endpoints were registers of the new read decision (``lead_small``, ``g_lead4.late_all``, ``rd_group``, ``rd_repeat``) and the banks' ``read_done`` and ``A_REN``. In each case the estimate was the more pessimistic. We timed the worst one, ``u_scan_ctrl.lead_small[2]``, from ``g_bank[3].u_bank.rd_data[36]`` on both sides with the same path forced, outside the project's checks:

================================================================================================= ============================
Part of the path                                                                                  Estimate less extraction, ns
================================================================================================= ============================
two nets over 30 fF: rd_data[36] (0.195 against 0.160 pF, drive-1 scan flop) and its first buffer +0.237
39 nets under 30 fF, mostly the ECO's new logic                                                   +0.303
launch clock less capture clock                                                                   -0.075
setup slack                                                                                       -0.373 against +0.098
================================================================================================= ============================

So half of the difference was the many short wires of the new logic, which is 41 stages deep. A one-off comparison of every signal net's wire capacitance at the slow corner, global routing's estimate against the extraction on the same database, shows why:

========================== ======= ============================= ==============================================
Extracted wire capacitance Nets    Estimate over extraction, sum Estimate from the extraction rules, times 1.12
========================== ======= ============================= ==============================================
under 10 fF                104,587 1.54 (median 1.58)            0.95
10 to 30 fF                27,612  1.14                          0.94
30 to 60 fF                6,959   1.02                          0.98
60 to 100 fF               3,167   0.98                          0.99
over 100 fF                2,611   0.99                          0.99
========================== ======= ============================= ==============================================

The flow's estimate, global routes priced by the per-layer table, reads short nets heavy and long ones right on average, with a spread of about 20% either way on single long nets. On 1.0's layout the 200 worst endpoints lie on paths where that sums to little. The ECO put deep logic of short wires onto the critical paths, and the sum there was about 0.3 ns. The last column is the router's estimate from the kit's extraction rules, with the capacitance scaled by 1.12 for the slow corner as ``extract_corners`` scales the extraction. By itself the rules estimate reads 0.85 of the slow extraction at every length.

Estimates compared
------------------

``runs/exp9-estimate-by-rules.patch`` gave the check's estimated side the rules estimate at each corner's scale, written per corner and read back. Applied to a copy of ``checks/`` and run on the two finished layouts of 99b1bf7:

============================ ===================== ============================
Layout                       Flow's table          Rules at each corner's scale
============================ ===================== ============================
1.0, 99b63adbaefb            200 of 200, -0.099 ns 200 of 200, -0.087 ns
ECO of 99b1bf7, 3b767a909d0f 190 of 200, -0.476 ns 200 of 200, -0.273 ns
============================ ===================== ============================

The released flow prices every stage of 1.0 by the table, and 1.0 passes with it. The ECO stage is a flow of its own, so it may estimate by the rules, as long as it repairs on that estimate and its check judges the same one.

Attempts
--------

Each run is the ECO stage's script of 99b1bf7 with the change of the patch named after it in this folder, applied to a copy of ``flow/`` and run at 8 threads on the stage's inputs (1.0's final database and the ECO's edits). Each patch also writes the stage's DEF, for the comparison of NETS sections of record eco-2, which gives the differing nets. Correlation is taken as the check takes it, with the estimate that the run repaired on, on the stage's database and the stage's extraction (the layout of 99b1bf7 gives the same 190 of 200 and -0.476 ns there as on its finished database).

======================================================================================= ========== ============= ====================== =========== ============== ===================
Run and change                                                                          Estimate   Within 0.3 ns Largest difference, ns Cells added Differing nets Flow setup slow, ns
======================================================================================= ========== ============= ====================== =========== ============== ===================
ECO stage of 99b1bf7                                                                    table      190 of 200    -0.476                 995         2,319          +0.079
exp6, pass 0 repairs on global routes, as the route stage does                          table      159 of 200    -0.706                 1,183       2,646          +0.090
exp7, slew held to 0.4 ns on nets of paths through added cells within 1 ns of failing   table      171 of 200    -0.548                 1,248       2,785          +0.085
exp8, as exp6, with the rules estimate per corner read back from files                  rules      not measured  \-                     1,715       3,685          -1.541
exp10, as exp6, with a rules file scaled for the slow corner                            slow rules 199 of 200    -0.305                 1,279       2,841          +0.172
exp11, as exp10, without routing the new nets first                                     slow rules 196 of 200    -0.372                 1,353       2,945          +0.050
exp12, exp10 with electrical repair kept to the ECO's own nets                          slow rules 200 of 200    +0.272                 1,099       2,393          +0.009
exp13, exp12 with the passes ending only at the flow's margins                          slow rules 200 of 200    -0.237                 1,161       2,528          +0.107
stage of ba078bb: exp13, with the extraction passes repairing only what misses a margin slow rules 200 of 200    -0.236                 1,099       2,393          +0.104
======================================================================================= ========== ============= ====================== =========== ============== ===================

- exp6: the repair met the estimate (+0.286 ns after its own pass), but legalization then moved cells by up to 320 um, and after detailed routing the estimate read -0.591 ns where the extraction read +0.116. The table's short-wire pessimism stayed.
- exp7: 55 and then 59 nets over 0.4 ns were buffered or sized. Slew was not the main cause.
- exp8: ``repair_timing`` made no change at all on estimates read back from files (setup -10.5 ns left after pass 0), and the extraction passes could not make up for it.
- exp10: a copy of the rules with every capacitance scaled by 1.12 for the slow corner, named as the estimate's rules, is priced as the scaled files were, and repair acts on it. One rules file serves every corner, so in this pass the fast corner's wires read 27% heavy. Electrical repair over the whole design inserted 293 buffers in 273 nets (103 in 84 when kept to the ECO's own nets, exp12), and the rerouted nets went over the goal.
- exp11: without global routes for the new nets, 614 of them got no wire parasitics at all, and the estimate missed by more.
- exp12: electrical repair kept to the ECO's own nets (those with a pin on an added cell, and those that lost loads) brought the rerouted nets to 2,393. The passes then ended at any positive slack, +0.009 ns, under the flow's margin of 0.09 ns.
- exp13: ending the passes only at the flow's margins met setup (+0.107 ns). The hold repair of pass 1 then padded 62 endpoints that already met the hold margin (worst +0.104 ns), and the rerouted nets rose to 2,528.
- ba078bb: after pass 0, setup and hold repair run only where the worst slack misses its margin. Pass 1 sized 5 cells up and nothing else.

The layout
----------

``make eco-layout THREADS=8`` at ba078bb, twice, gave final DEF sha256 a8adf3951fa2 both times (7.6 minutes from 1.0's database to GDS). ``make eco-frozen`` wrote the same table as before. ``make eco-checks`` passed all eight project checks. ``signoff run signoff/fbc_eco1.toml --only frozen,goals,slack,electrical`` (run ``so-eco-fn2``)::

    PASS  frozen       7 of 7 items passed, 222 s
    PASS  electrical   19 of 19 items passed, 287 s
    PASS  slack        42 of 42 items passed, 290 s
    ERROR goals        5 of 12 items passed, 0 s

The goals check errs in a run that leaves out the checks that measure its other figures; the five that it measured passed.

``check-slack-correlation-bad`` on this layout, with the ECO's estimate, reported every endpoint of its case. The check with ``SLACK_ESTIMATE_RULES`` naming a file that does not exist stopped with an error (RCX-0589) and failed.

==================================== ============================= =============================
Figure                               ECO of 99b1bf7 (3b767a909d0f) ECO of ba078bb (a8adf3951fa2)
==================================== ============================= =============================
check-slack-correlation              190 of 200, -0.476 ns         200 of 200, -0.234 ns
cells added, removed, resized, moved 995, 336, 0, 0                1,099, 336, 0, 0
nets rerouted (goal at most 2,500)   2,319                         2,393
flow setup slow after finish         +0.077                        +0.102
sign-off setup, slow, typical, fast  +0.192, +1.813, +2.276        +0.215, +1.810, +2.271
sign-off hold, slow, typical, fast   +0.274, +0.170, +0.092        +0.250, +0.157, +0.087
==================================== ============================= =============================

What was not done
-----------------

- The correlation of exp8 was not measured, since its layout failed setup.
- No rules file was written for the fast or typical corner. Pass 0's hold repair works on heavy fast-corner wires, and the extraction passes judge hold.
- 1.0's flow still estimates by the table. The next implementation should estimate by the rules at each corner's scale from its first placement, and keep the per-layer table as the hand-off's wire values.
