lp-equiv-2
==========

Release 2.0 must keep release 1.2's function, and since commit e5fc9a7 it also carries the repair of the register port after a short ``rst_n`` pulse (record regport-1). We therefore proved 2.0's RTL (``lp/rtl`` at e5fc9a7) against a new reference, 1.2's RTL as ``make eco-src`` writes it with ``lp/repair/regport_1.2.patch`` applied in a copy under the output folder. The register file and the register port now compare the repaired text on both sides. The claim, the split into parts and the read port model are those of run record lp-equiv-1: from the reset, with ``scan_en`` and ``test_mode`` low, every output and every macro pin agrees in every cycle, proved for the five gated units and the four lanes alone and for ``fbc_top`` with those nine instances as boxes.

Cause
-----

The ``fbc_top`` part is still without an answer, and the checker reports why: no relation between the registers of the two releases was found. We found that there is none to find. With the record unit and the macros as boxes, the part's claim does not hold for 2.0's window row gates.

In 1.2 the next rows and their lane copies load ``{bank_rd_data, edge_q}`` on every scan clock edge. In 2.0 they load only with ``window_shift``, which is high from the edge where a read lands until the edge that copies it. The last read of a tile (the second read of group 63, pass 7) lands on the edge after it is issued, and the copy follows on the next advancing edge. If the scan ends on the landing edge itself, neither release copies that word. 1.2 then loads it on the first scan clock edge of the next tile, and 2.0 does not, so the view differs until the next tile's first read has been copied. The two words are the same in the real block, because the second read of group 63 returns the word of the first. The part cannot see that, because each macro is a box that may return any word.

In the real block the scan also cannot end on that edge. It ends on ``eot_taken``, which the record unit raises only when the end-of-tile record leaves the record port, several advancing edges after the end slot has been labeled. In the part, ``eot_taken`` is a pin of the record unit's box and may rise on any edge. So the fact that makes the row gates safe spans the sequencer, the record unit and the macros, and no proof of the part alone can decide it.

``make lp-equiv-boxes`` shows the difference in simulation. It runs both releases' ``fbc_top`` side by side with two values that the part's boxes allow: ``eot_taken`` on the edge where the last read lands, and another word from bank 0's macro for that read. Both are forced alike in both releases.

.. code-block:: text

   boxes: other word 0, view differs in 0 cycles
   boxes: first view difference at 16507.7 ns, tile 2, 2.0 row 4 000000000000000000, 1.2 row 4 52d2ad2d52d2ad2d00
   boxes: other word 1, view differs in 3 cycles

With the early end alone the view does not differ, and with the other word it does, for 3 cycles of the next scan. ``make lp-equiv-boxes-bad`` runs the same bench with 2.0's row gates opened (``tests/cases/lp_window_gates_open.patch``, rows and lane copies loading on every scan clock edge as in 1.2). The view then shows no difference, so ``lp-equiv-boxes`` fails on that copy and ``lp-equiv-boxes-bad`` passes.

The edge buffer's read enable is not part of this cause. ``lp-equiv-boxes-bad`` keeps 2.0's enable and shows no difference in the same scenario. Its port output register holds an older word in 2.0 where 1.2 reads, but it is used only on the edge after a bitmap read. In both sequencers a bitmap read of passes 1 to 7 implies the port's enable in the same cycle, so this fact holds within the part, whatever the boxes do. We read that from the RTL and did not prove it with a tool. The checker did not find it by itself in lp-equiv-1 either (the run with 1.2's window), so the part needs it stated as a lemma too.

Fix
---

We changed the reference, which brings the register port's repair into the proof on both sides, and we found the lemma that the top part needs. The lemma is not yet proved, so the target still fails:

- The lemma: the scan never ends while a read is still in the event pipeline (``eot_taken`` implies that ``eva_valid`` and ``evb_valid`` are low). It is a property of the whole block, sequencer and record unit together. In the real block ``eot_taken`` follows the end slot through the lane stages and the record queue, so it is expected to hold. Proving it means a model check of the record unit with the sequencer and of the lane class codes, since a lane class of 7 would read as an end-of-tile record. That proof was not written.
- With the lemma, the part's claim needs two facts of its own. A window row gate is open on every edge where a register behind it would change in 1.2. The edge buffer's output is used only after an enabled read.

We ran the ``fbc_top`` part once with the lemma built in as a change to the sequencer of both releases, so that the state leaves the scan only on ``eot_taken`` with ``eva_valid`` and ``evb_valid`` low (run ``lp-equiv-2-end``). This run is an experiment and does not count as a proof, because nothing yet proves that the change leaves either release as it is. It ended as the plain part did, with no relation found after 729 s of its 900 s budget and 4,631 registers without a partner. So the lemma is necessary but not enough. The checker does not find the part's own two facts either, and they have to be stated and proved as lemmas too.

Results
-------

Run on 4 threads, one part at a time. The units and lanes had a budget of 1,800 s each, and the ``fbc_top`` part 900 s. The target's committed budget for ``fbc_top`` is 1,800 s, and that part found no answer there in lp-equiv-1 with both 1,800 s and 3,600 s.

.. list-table::
   :header-rows: 1

   * - Part
     - lp-equiv-1 (1.2 reference)
     - Time
     - lp-equiv-2 (1.2 with the repair)
     - Time
   * - fbc_record
     - EQUIVALENT
     - 38 s
     - EQUIVALENT
     - 38 s
   * - fbc_count
     - EQUIVALENT
     - 4 s
     - EQUIVALENT
     - 4 s
   * - fbc_capture
     - EQUIVALENT
     - 9 s
     - EQUIVALENT
     - 9 s
   * - fbc_fail_in
     - EQUIVALENT
     - 0 s
     - EQUIVALENT
     - 0 s
   * - fbc_regs
     - EQUIVALENT
     - 18 s
     - EQUIVALENT
     - 12 s
   * - fbc_lane, lanes 0 to 3
     - EQUIVALENT
     - 11 to 14 s
     - EQUIVALENT
     - 12 to 15 s
   * - fbc_top, units and lanes as boxes
     - UNDECIDED
     - 1,311 s of search
     - UNDECIDED, no relation found
     - 715 s (budget 900 s)
   * - fbc_top with the lemma built into both sequencers (experiment)
     - \-
     - \-
     - UNDECIDED, no relation found
     - 729 s (budget 900 s)
   * - the target
     - FAIL
     - 1,482 s
     - FAIL
     - 160 s for units and lanes, and the part above

The units and lanes took 160 s together. The checker's messages for the ``fbc_top`` part are quoted in the section Notes of the document Tools.

The broken case (``make lp-equiv-rtl-bad``, the record unit without the pick in buffer 0's fail-bit gate) was run against the new reference. The record unit's part was found not equivalent in 3 s, with a trace from reset that differs at ``rec_data[25]`` in frame 12, and the target passed in 11 s.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Output
   * - lp-equiv-2-units
     - ``make lp-equiv-rtl`` with the units and lanes as its parts
     - ``build/lp_equiv/units``
   * - lp-equiv-2-top
     - the ``fbc_top`` part of ``make lp-equiv-rtl``, budget 900 s
     - ``build/lp_equiv/fbc_top``
   * - lp-equiv-2-end
     - the ``fbc_top`` part on copies of both releases with the lemma in the sequencer, budget 900 s
     - ``build/lp_equiv_e1``
   * - lp-equiv-2-boxes
     - ``make lp-equiv-boxes`` and ``make lp-equiv-boxes-bad``
     - ``build/lp_equiv_boxes``
   * - lp-equiv-2-bad
     - ``make lp-equiv-rtl-bad``
     - ``build/lp_equiv_bad``

The target as committed, with all parts and the ``fbc_top`` budget of 1,800 s in one call, was not run. The units, lanes and ``fbc_top`` were run in separate calls as listed. Runs come from 2.0's RTL at e5fc9a7 with the target of commit 0ba7972 and the boxes bench of c90a46f.

What is proved and what is open
-------------------------------

Proved from reset against 1.2 with the repair: the five gated units, which hold 50 of the 61 new gates and the register file with its repair, and the four lanes. Not proved: ``fbc_top`` with the sequencer, the window and its 11 row gates, the edge buffer's read enable, the banks, the descramblers and the register port with its repair. ``make lp-equiv-rtl`` therefore fails, and 2.0's RTL is not proved equal to 1.2's.

Open:

- A proof of the lemma on the whole block, or on the sequencer and the record unit with the lanes' class codes, by a model checker. The part could then take it as an assumption at the record unit's ``eot_taken`` pin.
- A proof of the part with that assumption. The experiment above shows that the checker does not find the relation by itself even then. The two facts of the part (row gates open on every edge where a register behind them would change in 1.2, and the edge buffer's output used only after an enabled read) must be proved as properties of 2.0 by a model checker and given to the proof, or the window and sequencer proved as a part of their own with them.
- The target keeps failing until then. No budget was tried above 3,600 s (lp-equiv-1), since the claim of the part as it stands does not hold.
- Gate timing, glitches on the gated clocks and crossings between ``clk`` and ``reg_clk`` are outside this proof, as in lp-equiv-1.
