Placement after the path cuts
=============================

Run ``place-2``: ``make place`` at eight threads on commit 501c2f0, which shortens the worst paths of run ``place-1`` in the RTL. Same flow and settings as ``place-1``; slow corner, placement parasitics, ideal clocks.

============================================ ========== ==============================
Path                                         place-1 ns place-2 ns
============================================ ========== ==============================
worst setup slack (WNS)                      -0.948     +0.313
total negative slack                         -126.7     0
bank output registers to the stall-rule lead -0.95      +0.31 (to ``late_all``)
window rows to lane stage 1                  -0.60      +0.40
window rows to the row fail counts           -0.52      +0.43
find-first-and-clear                         -0.51      +0.45 (to ``pick_position_q``)
thresholds to the class                      -0.51      +0.41
============================================ ========== ==============================

Changes, all at 4 lanes without any change at the ports (the testbench's runs give the same records and figures):

- The lead of the record stall rule takes the slot's capped fail counts one edge after the read. At 4 lanes no read can be issued on that edge, so no decision sees the difference; a side-by-side simulation of the old and new sequencer over 400,000 random cycles gave equal outputs.
- Each lane reads the next window rows from its own copy of the register, which cuts the fan-out of each window bit.
- The exact row fail counts are taken at the bank output registers and registered with the rows.
- The find-first-and-clear clears the picked bit by the mask of earlier fails along the tree, not by decoding the index.
- Each lane keeps a copy of the block and cluster thresholds, which are static while a tile is busy.

Cost: 835 more flops (20,436), 126,235 cells, area with macros 3.65 mm2 after synthesis; core 2,984.64 x 2,131.92 um at 62.0%, 64.4% after placement. The worst paths now run from the register port's held address to the read data register (+0.31 ns) and from the bank output registers to the lead (+0.31 ns). The synthesized netlist is proved equal to the RTL, and the floorplan check passes all 11 rules. Four slew violations remain on buffers that the placement's repair added (2.86 ns against 2.51 ns); the electrical checks of the sign-off have not been run on this layout.
