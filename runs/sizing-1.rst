Sizing: first synthesis at 8 and 4 lanes
========================================

Run ``sizing-1``, synthesis of commit 9acdec3 at the mission's clock (7.843 ns, slow corner), once with ``LANES`` = 8 and once with ``LANES`` = 4, everything else equal. The counts come from the synthesis report of each run (``unit_counts.txt``), with and without the buffers that mapping inserts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 8 lanes
     - Without buffers
     - Cells at 4 lanes
     - Without buffers
   * - all
     - 195,095
     - 187,225
     - 127,507
     - 121,836
   * - lanes (all)
     - 84,514
     - 84,418
     - 50,365
     - 50,289
   * - record
     - 52,462
     - 47,627
     - 32,441
     - 29,780
   * - top level (shared horizontal sums, wiring)
     - 28,545
     - 28,340
     - 17,607
     - 17,189
   * - window
     - 6,417
     - 6,064
     - 5,432
     - 5,144
   * - count tables
     - 5,263
     - 4,746
     - 5,249
     - 4,772
   * - register file
     - 2,997
     - 2,739
     - 3,025
     - 2,773
   * - scan sequencer
     - 4,480
     - 4,258
     - 2,977
     - 2,751
   * - capture
     - 2,691
     - 2,488
     - 2,679
     - 2,502
   * - descrambler 0
     - 2,653
     - 2,253
     - 2,655
     - 2,279
   * - descrambler 1
     - 2,641
     - 2,245
     - 2,672
     - 2,299
   * - bitmap banks (all)
     - 1,531
     - 1,258
     - 1,525
     - 1,265
   * - fail input
     - 650
     - 559
     - 629
     - 562
   * - register port
     - 246
     - 225
     - 246
     - 226

Registers: 28,710 at 8 lanes and 19,613 at 4. Cell area: 4.64 mm2 and 3.62 mm2, macros (1.623 mm2) included.

The plan expected about 105,000 cells at 8 lanes. The 8-lane design is 195,000, and the 4-lane design 127,500. The lanes are about 10,500 cells each at 8 lanes and 12,500 at 4 (the lane count is only the owned rows' share of the horizontal sums, which move between lanes with the lane count). The record unit grows with the labeled slots, which are ``LANES`` x 67 fail bits and classes each. Every flop is a scan flop with a reset pin, at 64 um2, so the 28,700 registers of the 8-lane design alone take 1.8 mm2.

Decision: ``LANES`` = 4, the legal value nearest the planned 105,000 (22,500 over, against 90,000 over at 8). We keep the planned size of the specification at about 128,000 cells at 4 lanes. A tile then takes 1,040 read cycles, and the product with the lanes stays at 4,160 against the goal of 4,300.

Not checked here: timing after placement (see the placement runs), and whether the count moves with clock gating, which synthesis did not infer in this run.
