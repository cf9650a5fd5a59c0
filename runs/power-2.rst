power-2
=======

Where release 2.0's workload power goes, against 1.2's (record power-1), and how each change of the power plan in the specification (section "Release 2.0") came out. The figures are from the power group of run ``so-lp-rec`` (the ``--record`` run) on 2.0's released layout f318bdfd7409 (typical corner, the sign-off's own workload run on the final netlist), broken down by ``flow/power_breakdown.py`` as in power-1::

    python3 flow/power_breakdown.py --instances build/so-lp-rec/power/instances.tsv --netlist build/fbc_lp/finish/final.v \
        --activity build/so-lp-rec/activity/activity.tcl --spef build/so-lp-rec/parasitics/typ_1p20V_25C.spef --clock-pin-pf 0.00294

The layout before it, b2e7183d4246 of ``release-6``, whose pins the pin placer had placed anew, took 99.5 mW: its tree had 7,048 cells and 42.76 mW, against 6,340 cells and 38.33 mW with every pin at 1.0's place, a difference that follows the placement and that was not traced further; every other kind was within 0.2 mW.

By kind
-------

============== ============ ============ =========== ===========
Kind           1.2 cells    1.2 mW       2.0 cells   2.0 mW
============== ============ ============ =========== ===========
clock tree     3,489        45.05        6,340       38.33
sequential     20,441       74.81        20,686      37.72
combinational  322,280      3.99         314,601     4.05
macros         14           16.09        14          15.21
leakage                     0.04                     0.04
total                       139.93                   95.30
============== ============ ============ =========== ===========

The sequential cells of 2.0 are its 20,456 registers and the 230 spare flops. Of the clock tree's 38.33 mW, the upper levels (root, trunk, H-trees and about 1,600 balance cells, 2,478 cells in all) take 22.08 mW against 1.2's 16.89 mW in 866 cells, the 3,791 leaf cells take 16.05 mW against 28.11 mW in 2,613, and the 71 clock gates 0.20 mW. The leaf nets' switching splits into 3.03 mW of wire and 3.70 mW of register clock pins (1.2: 4.18 and 7.48).

By unit
-------

Flops and their leaf clock cells, with macros apart.

====================== =============== =============== ===============
Unit                   1.2 mW          2.0 mW          change mW
====================== =============== =============== ===============
record                 36.16           4.25            -31.91
lanes (4)              34.73           34.58           -0.15
banks (8), macros      11.06           11.06           0
banks (8), flops       0.66            0.71            +0.05
count tables           10.29           2.57            -7.72
count tables, macros   0.99            0.99            0
window                 6.99            3.58            -3.41
window, macros         4.04            3.16            -0.88
capture                5.07            1.61            -3.46
register file          4.62            0.17            -4.45
scan sequencer         2.71            3.27            +0.56
fail input             1.17            0.38            -0.79
spare flops (top)      \-              2.06            +2.06
others                 0.54            0.56            +0.02
====================== =============== =============== ===============

Plan against measurement
------------------------

=========================================== ============ ===========
Change                                      estimate mW  measured mW
=========================================== ============ ===========
gates on the record's label buffers, FIFO   27           31.91
and class counters
gates on the count tables' line flags       7            7.72
gates on the capture unit's bank masks      3.5          3.46
gate on the configuration registers         4            4.45
gates on the window's row registers         3            3.41
edge buffer reads only where a read can     1.5          0.88
be issued
total of the six                            46           51.83
=========================================== ============ ===========

The fail input's beats, gated beside the plan, save 0.79 mW more. Against the savings stand 5.19 mW more in the tree's upper levels, most of it the balance cells that bring every other group up to the window's gated groups (record lp-flow-2), the 230 spare flops on ``clk`` (2.06 mW), and 0.56 mW more in the scan sequencer. The record unit saved more than its estimate because its FIFO and class counters, which the estimate left at the full rate, load in 10% and 7% of cycles. The edge buffer saved less, since port A is still enabled in 17,200 cycles of the workload without a read (design review R32).

Not judged here: glitch power, which the sign-off leaves out, and any corner but typical.
