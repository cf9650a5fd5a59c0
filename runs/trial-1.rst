Trial layout through routing at 4 lanes
=======================================

Run ``trial-1``: the flow of commit 88421a1 on the RTL of commit 8e010f7 (``LANES`` = 4), from synthesis through placement, the stock clock tree, global and detailed routing and extraction, at four threads. It was run to see the whole flow work before the clock and closure work, not to close timing.

========================= ===============================================
Stage                     Result
========================= ===============================================
placement, ideal clocks   setup WNS +0.073 ns, TNS 0 (slow)
clock tree                ``clk`` latency 5.43 to 5.73 ns, skew 0.31 ns; ``reg_clk`` 1.02 ns
after the tree            setup WNS -1.10 ns, TNS -22.5 ns; hold +0.014 ns
after global route        setup WNS -1.60 ns
extracted                 setup WNS -2.16 ns, TNS -33.7 ns (slow); hold -0.046 ns (fast)
detailed route            194, 5, 0, 0 violations over the passes: 0 left; 0 antenna violations
========================= ===============================================

The worst extracted paths all run from a bank output register (``g_bank[3].u_bank.rd_data[9]``) to the sequencer's lead counter (``u_scan_ctrl.lead_base``), the record stall rule: the fail count of a bank word, the decision and the counter update in one cycle, across about 1.5 mm from the bank row to the sequencer.

Causes, read from the reports:

- The stock tree builder made a tree of about 40 levels from the north-west corner, so the insertion delay is 5.4 to 5.7 ns against the limit of 3.0 ns, and 5% OCV on that depth opens about 0.8 ns of skew between launch and capture paths.
- The global-route estimate and the extracted slack differ by 0.56 ns at the worst path, against the 0.3 ns correlation target.

What followed: the planned clock structure (root buffer at the pin, Metal5 trunk to the sink centroid, balanced tree, early SRAM clock), and a pipeline stage or a placement constraint on the stall-rule path. Not run here: IR drop, DRC and LVS decks, the whole sign-off.
