eco-3
=====

Release 1.1's ECO layout against the specification's slack correlation target: estimated slack after global routing within 0.3 ns of extracted slack on the 200 worst setup endpoints. On the ECO layout 3b767a909d0f (commit 99b1bf7) ``check-slack-correlation`` gives 190 of 200 within 0.3 ns, with the largest difference -0.476 ns; on 1.0's layout it gives 200 of 200. This record finds where the difference comes from, tries three changes to the ECO stage, and measures one other estimate on both layouts. None of the three met the target, so the item stays open with the figure of 99b1bf7. No layout or configuration of the project was changed.

Where the difference lies
-------------------------

The ten failing endpoints are registers of the new read decision (``lead_small``, ``g_lead4.late_all``, ``rd_group``, ``rd_repeat``) and the banks' ``read_done`` and ``A_REN``. In each case the estimate is the more pessimistic. We timed the worst one, ``u_scan_ctrl.lead_small[2]``, from ``g_bank[3].u_bank.rd_data[36]`` on both sides with the same path forced, outside the project's checks:

================================================================================================= ============================
Part of the path                                                                                  Estimate less extraction, ns
================================================================================================= ============================
two nets over 30 fF: rd_data[36] (0.195 against 0.160 pF, drive-1 scan flop) and its first buffer +0.237
39 nets under 30 fF, mostly the ECO's new logic                                                   +0.303
launch clock less capture clock                                                                   -0.075
setup slack                                                                                       -0.373 against +0.098
================================================================================================= ============================

So half of the difference is the many short wires of the new logic, which is 41 stages deep. A one-off comparison of every signal net's wire capacitance at the slow corner, global routing's estimate against the extraction on the same database, shows why:

========================== ======= ============================= ==============================================
Extracted wire capacitance Nets    Estimate over extraction, sum Estimate from the extraction rules, times 1.12
========================== ======= ============================= ==============================================
under 10 fF                104,587 1.54 (median 1.58)            0.95
10 to 30 fF                27,612  1.14                          0.94
30 to 60 fF                6,959   1.02                          0.98
60 to 100 fF               3,167   0.98                          0.99
over 100 fF                2,611   0.99                          0.99
========================== ======= ============================= ==============================================

The flow's estimate, global routes priced by the per-layer table, reads short nets heavy and long ones right on average, with a spread of about 20% either way on single long nets. On 1.0's layout the 200 worst endpoints lie on paths where that sums to little (largest difference -0.099 ns). The ECO adds deep logic of short wires onto the critical paths, and the sum there is about 0.3 ns. The last column is the estimate that the router makes from the extraction rules, with the capacitance scaled by 1.12 for the slow corner as ``extract_corners`` scales the extraction (by itself the rules estimate reads 0.85 of the slow extraction on every length).

The earlier wording of the pending row put the cause on the long wires alone. This record replaces it.

Attempts
--------

Each attempt is the ECO stage's script with one change (the patch named after it in this folder, applied to a copy of ``flow/``), run at 8 threads on the same inputs as the stage: 1.0's final database and the edits of the ECO. Correlation is taken as the check takes it, on the stage's database with the stage's extraction (the ECO layout of 99b1bf7 gives the same 190 of 200 and -0.476 ns that way as on its finished database). Counts are from the comparison of the NETS sections used in record eco-2.

======================================================================================= ============= ====================== =========== ============== ===============================
Run and change                                                                          Within 0.3 ns Largest difference, ns Cells added Differing nets Flow setup slow after the stage
======================================================================================= ============= ====================== =========== ============== ===============================
ECO stage of 99b1bf7                                                                    190 of 200    -0.476                 995         2,319          +0.079
exp6, pass 0 repairs on global routes with the flow's estimate, as the route stage does 159 of 200    -0.706                 1,183       2,646          +0.090
exp7, slew held to 0.4 ns on nets of paths through added cells within 1 ns of failing   171 of 200    -0.548                 1,248       2,785          +0.085
exp8, pass 0 repairs on global routes with the rules estimate at each corner's scale    not measured  \-                     1,715       3,685          -1.541
======================================================================================= ============= ====================== =========== ============== ===============================

- exp6: the repair met the estimate (+0.286 ns after its own pass), but the cells that legalization then moved, up to 320 um, and the extraction passes after detailed routing left the estimate of the finished stage at -0.591 ns where the extraction read +0.116. The short-wire pessimism stayed, and the goal of at most 2,500 rerouted nets was missed.
- exp7: 55 and then 59 nets over 0.4 ns were buffered or sized. Slew was not the main cause, and the differences fell only a little. It too missed the rerouted-net goal.
- exp8: the router's repair made no change at all on estimates read back from the scaled files (setup -10.5 ns left after pass 0), and the extraction passes could not make up for it. Without the table put back after the reading, setup ended at -8.708 ns. The rules estimate could not be used in the stage's repair.

The other estimate
------------------

``runs/exp9-estimate-by-rules.patch`` gives the check's estimated side the rules estimate at each corner's scale. Applied to a copy of ``checks/`` and run on the two finished layouts of 99b1bf7 (1.0's extracted endpoints from the check's own extracted side):

================= ===================== ============================
Layout            Flow's estimate       Rules at each corner's scale
================= ===================== ============================
1.0, 99b63adbaefb 200 of 200, -0.099 ns 200 of 200, -0.087 ns
1.1, 3b767a909d0f 190 of 200, -0.476 ns 200 of 200, -0.273 ns
================= ===================== ============================

This is not the flow's estimate, so it does not count for the target. Every stage of 1.0 prices its wires by the table, and the ECO keeps the released flow. The next implementation should estimate by the extraction rules at each corner's scale from its first placement, once its repair is seen to act on such estimates, and keep the per-layer table as the hand-off's wire values.

What was not done
-----------------

- The correlation of exp8 was not measured, since its layout failed setup.
- Whether the router's repair acts on a rules estimate that it makes itself at one corner (without files read back) was not tried.
- The ECO layout, its sign-off and the release run were not redone. The figures of release 1.1 stand as in record release-4.
