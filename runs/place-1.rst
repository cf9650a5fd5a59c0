Placement at 4 lanes
====================

Run ``place-1``: ``make place`` at eight threads on commit 9e04247 (``LANES`` = 4), slow corner with placement parasitics and ideal clocks, 5% OCV and 0.24 ns setup uncertainty from the SDC.

============================== ==========================================
Item                           Result
============================== ==========================================
synthesized cells              126,209, of which 19,601 registers (scan flops)
core                           2,968.80 x 2,120.58 um, aspect 1.400
utilization                    61.9% at the floorplan, 64.4% after repair
macros                         14, 1,623,435 um2
setup WNS, TNS                 -0.948 ns, -126.7 ns
scan chains                    16 in ``clk`` of 1,220 or 1,221 flops, 1 in ``reg_clk`` of 76
floorplan check                11 rules pass; the broken case fails all 6 rules it breaks
============================== ==========================================

The worst paths (``worst_paths.rpt``):

======================================================= ====================================== ========
From                                                    To                                     Slack ns
======================================================= ====================================== ========
``g_bank[4].u_bank.rd_data[40]``                        ``u_scan_ctrl.lead_base[9]``           -0.95
``g_bank[4].u_bank.rd_data[40]``                        ``u_scan_ctrl.lead_base[3..10]``       -0.79 to -0.89
``u_window.next_rows[148]``                             ``g_lane[2]`` stage 1, ``sum8_q[2]``   -0.60
``u_window.next_rows[491]``                             ``g_lane[3]`` stage 1, ``sum8_q``      -0.53 to -0.60
``u_window.next_rows[434]``                             ``u_window.next_fails[16]``            -0.52
``u_record.buffer_fail[83]``                            ``u_record.buffer_fail[184]``          -0.51
``u_regs.cfg_block[2]``                                 ``u_record.buffer_class[652]``         -0.51
======================================================= ====================================== ========

Diagnosis. The worst path is the record stall rule: the capped fail count of the words in the bank output registers, the lead arithmetic and the lead register in one cycle, about 45 levels of logic from the bank row to the sequencer. The next group is the fan-out of each window bit into the horizontal sums of many lane positions, where single inverters drive long wires (0.8 ns a stage).

What follows. At 4 lanes a row group takes two slots, so the previous group's count can be registered before the lead update without adding a stall; the window rows can be registered per lane. The placement target then in force was a placed WNS no worse than -0.39 ns (5% of the period), which this run misses by 0.56 ns.
