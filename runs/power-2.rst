power-2
=======

Where release 2.0's workload power goes, against 1.2's (record power-1), and how each change of the power plan in the specification (section "Release 2.0") came out. The figures are from the power group of the release run ``release-6`` on 2.0's layout b2e7183d4246 (typical corner, the sign-off's own workload run on the final netlist), broken down by ``flow/power_breakdown.py`` as in power-1::

    python3 flow/power_breakdown.py --instances build/signoff_lp/power/instances.tsv --netlist build/fbc_lp/finish/final.v \
        --activity build/signoff_lp/activity/activity.tcl --spef build/signoff_lp/parasitics/typ_1p20V_25C.spef --clock-pin-pf 0.00294

By kind
-------

============== ============ ============ =========== ===========
Kind           1.2 cells    1.2 mW       2.0 cells   2.0 mW
============== ============ ============ =========== ===========
clock tree     3,489        45.05        7,048       42.76
sequential     20,441       74.81        20,686      37.73
combinational  322,280      3.99         312,308     3.83
macros         14           16.09        14          15.21
leakage                     0.04                     0.04
total                       139.93                   99.5
============== ============ ============ =========== ===========

The sequential cells of 2.0 are its 20,456 registers and the 230 spare flops. Of the clock tree's 42.76 mW, the upper levels (root, trunk, H-trees and balance cells, 3,246 cells) take 26.57 mW against 1.2's 16.89 mW in 866 cells, the 3,731 leaf cells take 15.99 mW against 28.11 mW in 2,613, and the 71 clock gates 0.20 mW. The leaf nets' switching splits into 2.90 mW of wire and 3.71 mW of register clock pins (1.2: 4.18 and 7.48).

By unit
-------

Flops and their leaf clock cells, with macros apart.

====================== =============== =============== ===============
Unit                   1.2 mW          2.0 mW          change mW
====================== =============== =============== ===============
record                 36.16           4.23            -31.93
lanes (4)              34.73           34.56           -0.17
banks (8), macros      11.06           11.06           0
banks (8), flops       0.66            0.69            +0.03
count tables           10.29           2.54            -7.75
count tables, macros   0.99            0.99            0
window                 6.99            3.55            -3.44
window, macros         4.04            3.16            -0.88
capture                5.07            1.64            -3.43
register file          4.62            0.23            -4.39
scan sequencer         2.71            3.29            +0.58
fail input             1.17            0.41            -0.76
spare flops (top)      \-              2.03            +2.03
others                 0.54            0.57            +0.03
====================== =============== =============== ===============

Plan against measurement
------------------------

=========================================== ============ ===========
Change                                      estimate mW  measured mW
=========================================== ============ ===========
gates on the record's label buffers, FIFO   27           31.93
and class counters
gates on the count tables' line flags       7            7.75
gates on the capture unit's bank masks      3.5          3.43
gate on the configuration registers         4            4.39
gates on the window's row registers         3            3.44
edge buffer reads only where a read can     1.5          0.88
be issued
total of the six                            46           51.82
=========================================== ============ ===========

The fail input's beats, gated beside the plan, save 0.76 mW more. Against the savings stand 9.68 mW more in the tree's upper levels, most of it the 2,208 balance cells that bring every other group up to the window's gated groups (record lp-flow-2), the 230 spare flops on ``clk`` (2.03 mW), and 0.58 mW more in the scan sequencer. The record unit saved more than its estimate because its FIFO and class counters, which the estimate left at the full rate, load in 10% and 7% of cycles. The edge buffer saved less, since port A is still enabled in 17,200 cycles of the workload without a read (design review R32).

Not judged here: glitch power, which the sign-off leaves out, and any corner but typical.
