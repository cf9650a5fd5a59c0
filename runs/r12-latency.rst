Bench: group 63 latency (R12)
=============================

Runs ``bench-r12-before`` and ``bench-r12-after``: the testbench's eleven runs in the sign-off's bench check (``signoff run signoff/fbc.toml --only design,bench``), at ``LANES`` = 4, on the scan sequencer before and after the second read of word 63. The "after" RTL is commit 8e010f7.

Before the change, the engine's ``LATENCY_MAX`` exceeded the limit of 10 in four runs, always on a row group in rows 504 to 511:

============ ============================ ============================
Run          Before                       After
============ ============================ ============================
workload     43, SCAN_CYCLES 1,024        10, SCAN_CYCLES 1,040
dense        16                           10
edges        11                           10
eoc          18                           10
============ ============================ ============================

Cause. Group 62 needs rows 504 to 506, so its window is completed by the read of group 63, and group 63 needs nothing below the tile. Both groups counted their latency from that read. Group 63 was labeled one slot later, behind every record of group 62, so with three or more records in group 62 its first record could not leave within 10 cycles, whatever the sequencer did. The minimal failing tile is a 3x3 cluster at rows 496 to 498 and a single at row 506.

Fix. Each pass reads word {63, p} a second time in a 65th slot. Group 63 is labeled in that slot and time-stamped with that read, and the stall rule holds the read back until group 62's records allow it. A tile takes 520 reads at 8 lanes and 1,040 slots at 4. The product with the lanes is 4,160, within the goal of 4,300.

After the change all eleven runs end BENCH PASS at 4 lanes, and also at 8 lanes in a scratch copy (``FIGURE tile_scan_cycles`` 520, ``record_latency`` 10, ``record_gap`` 1, ``capture_rate`` 2.000 there).

Weak points. The window keeps group 63's rows from the first read; the second read returns the same word, since nothing writes the banks during a scan, and its own data is masked like rows below the tile. ``LATENCY_MAX`` reaches exactly 10 in most runs, so there is no margin on this limit. The figure comes from the engine's own counter, because bitmap reads are not visible at the ports; the testbench checks it is exactly 8 on the throughput tile and at most 10 elsewhere.
