closure-1
=========

The runs that brought the flow's timing in line with the sign-off's and closed hold, the layer RC table and the slack correlation. Layouts ``s5a`` to ``s5e`` were each made by ``make gds THREADS=8`` on the commit named in the runs table, and checked with ``signoff run signoff/fbc.toml --only slack,electrical,clocks`` (runs ``so-s5a``, ``so-s5b`` and ``so-s5d``; on ``s5e`` the recording run ``so-rec5``) and ``make flow-signoff``, which times the sign-off's 200 worst endpoints of each corner and side in the flow and tables the difference (flow less sign-off). Layout ``s5e`` is the first with the one RTL change after freeze (design review R24) and the last of these runs.

Flow against sign-off
---------------------

On ``route-5`` the flow extracted with the kit's max and min magic rules and timed no typical corner. The sign-off extracts once with the kit's pattern rules at nominal and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The magic rules give about 2.7 times the capacitance of the pattern rules (0.41 against 0.15 fF/um on Metal2), so the flow's data paths were slow: setup read pessimistic, and hold optimistic by up to 0.98 ns, which hid the miss at the bank mask input. The route-5 row below was made again from route-5's ECO database with that commit's finish stage, since the layout's own files had been overwritten.

We moved the flow to the sign-off's rules and spread, and added the typical corner to every repair and to the ECO (commit 6cc193e, layout ``s5a``). Hold then agreed within 0.03 ns on average, and setup still read 0.04 ns low at slow and 0.2 ns low at typical and fast, on the port paths above all. Two causes remained:

- The flow's extraction reads 3% more capacitance than the sign-off's with the same rules (6% on the median net, 11% on clock nets, up to 40% on the wide-rule trunk nets). Extracting in the flow with the sign-off's own extractor gave a byte-identical SPEF, but the flow's timer then read setup 0.11 ns low on average, so we kept the flow's extractor.
- The flow's timer takes the ends of the Liberty's pin capacitance ranges, the top for late paths and the bottom for early ones, where the sign-off's takes the rise and fall capacitance. On ``clk_root`` that is 0.0485 against 0.0403 pF of pin load, and every clock stage gains a little spread, which the port paths, with no common path credit, see in full. The technology set-up now copies the Liberty without the ranges (commit 37bac4f), as a retiming of ``s5b`` showed before the rebuild.

.. list-table:: Flow less sign-off on the 200 worst endpoints, mean and most optimistic difference in ns, and the count within 25 ps
   :header-rows: 1

   * - Check
     - route-5 (magic rules)
     - s5a (pattern rules)
     - s5b
     - s5d (no ranges)
     - s5e
   * - setup slow
     - -0.109, -0.041, 0
     - -0.050, -0.026, 0
     - -0.042, -0.032, 0
     - +0.057, +0.086, 72
     - +0.042, +0.079, 72
   * - hold slow
     - +0.334, +0.975, 0
     - -0.033, +0.006, 105
     - -0.046, -0.012, 58
     - +0.010, +0.038, 199
     - +0.008, +0.042, 193
   * - setup typical
     - -0.566, -0.219, 0
     - -0.190, -0.096, 0
     - -0.222, -0.160, 0
     - -0.033, +0.019, 117
     - -0.039, +0.019, 123
   * - hold typical
     - +0.202, +0.610, 0
     - -0.026, -0.002, 130
     - -0.036, -0.009, 74
     - +0.008, +0.031, 199
     - +0.006, +0.024, 200
   * - setup fast
     - -0.385, -0.177, 0
     - -0.157, -0.075, 0
     - -0.176, -0.131, 0
     - -0.025, +0.014, 125
     - -0.025, +0.015, 121
   * - hold fast
     - +0.106, +0.331, 3
     - -0.022, -0.002, 140
     - -0.032, -0.007, 69
     - +0.008, +0.052, 195
     - +0.015, +0.056, 152

Hold now agrees within 25 ps at 152 to 200 of the 200 endpoints, and within 0.056 ns at all of them. Setup at typical and fast agrees on average, with a spread of 0.03 ns. At slow the flow reads the SRAM read paths up to 0.086 ns better than the sign-off (0.079 ns on ``s5e``); both timers read the same parasitics and Liberty there, so what is left is their delay calculation at the macro outputs, which we did not take further. The ECO's margins follow the s5d column: setup 0.09 ns (was 0.10, when the flow read setup low) and hold 0.06 ns (was 0.05), and the earlier stages keep a hold margin of 0.1 ns, since their estimates are not extracted.

Hold at the SRAM inputs
-----------------------

The miss of ``so-full2`` (-0.039 ns fast at ``g_bank[3]`` ``A_BM[32]``) was the flow's optimistic hold. With the flow timing as the sign-off does, the tree stage's and the ECO's hold repair see the SRAM inputs as they are, and place delay where they are short. The clock lead of the banks stays at 0.25 ns, which the read paths need less than the input hold does. Over all 1,358 SRAM input pins of the 14 macros (address, data, mask and enables), ``so-s5b`` gave:

========== ========== ========== ==========
Corner     Worst      Pin        Class
========== ========== ========== ==========
slow       +0.298     A_BM[37]   bank 1
typical    +0.183     A_BM[37]   bank 1
fast       +0.096     B_DIN[10]  table 3
========== ========== ========== ==========

Run ``so-s5d`` gave hold +0.083 ns at fast over all endpoints, and ``so-rec5`` on ``s5e`` +0.087 ns.

Layer RC table
--------------

On ``route-5`` the table failed on Metal2 capacitance (+6.17%), had no Metal1 wire to judge, and rested TopMetal1 on 25 nets. Signals now route on Metal1 too (global-route adjustment 0.8, 140 to 150 mm of Metal1 wire). The least-squares fit of capacitance, judged on the nets that lie mostly on one layer, could not judge Metal1 (1,160 short nets, standard error 3.1%) or TopMetal1 (9 nets) even then. We replaced it by the method the resistance already used: a layer's capacitance per um is the rise of every net's capacitance when the rules double that layer's, over the layer's routed length, so every piece of wire counts and the layers add up to the extraction (0.000% left over). The table from ``s5b``, judged on ``s5d``:

========== ============ ============
Layer      Resistance   Capacitance
========== ============ ============
Metal1     -0.25%       +1.63%
Metal2     -0.06%       +0.68%
Metal3     +0.01%       +1.87%
Metal4     -0.01%       +0.13%
Metal5     +0.01%       +2.64%
TopMetal1  +0.02%       +1.55%
========== ============ ============

Slack correlation
-----------------

On ``route-5`` 187 of 200 endpoints were within 0.3 ns (largest -0.480 ns). A cause analysis on that layout split each difference into the ECO's netlist change, the clock estimate and the signal-wire estimate: 12 of the 13 misses were long signal nets over the bank row, priced by one capacitance per layer from an older table, and the reset chain to ``g_bank[2]``; one was the ECO's clock rebalancing. The check now estimates on the finished database's own global routes, so that the estimate and the extraction time one netlist, and it writes the routing stage's estimate against the same extraction as a figure of the ECO's change. With the sign-off's rules, the new table and the Liberty without ranges:

============ ======================= =========================
Layout       Same netlist (judged)   Routing stage (figure)
============ ======================= =========================
route-5      \-                      187 of 200, -0.480 ns
s5b          196 of 200, -0.307 ns   200 of 200, -0.248 ns
s5d          200 of 200, -0.123 ns   200 of 200
s5e          200 of 200, -0.099 ns   200 of 200, -0.099 ns
============ ======================= =========================

The four misses on ``s5b`` were input paths from ``fail_valid`` through a chain of nine repair buffers to ``u_fail_in.head_beat``, whose launch and capture registers hang on the gated and the free branch of the tree, which the estimate priced differently. The reset chain of about 40 repair buffers from ``u_core_reset_sync`` to the banks' read data registers is still in the layout; its recovery slack is over 2 ns and it no longer shows in the 200 worst.

Not run or left open
--------------------

- The flow still reads setup at slow up to 0.086 ns better than the sign-off on the SRAM read paths; the margin carries it.
- The router left one violation on ``s5a`` and ``s5c`` (a corner touch at an SRAM output pin), which rerouting the net did not move; ``s5b``, ``s5d`` and ``s5e`` have none.
