lp-equiv-1
==========

Release 2.0 must keep release 1.2's function exactly. We proved 2.0's RTL (``lp/rtl`` at commit d15cb39, the last of the seven commits that brought in the clock gates and the edge buffer's read enable) against 1.2's RTL (``rtl/`` with the ECO's patch, as ``make eco-src`` writes it) with ``make lp-equiv-rtl``. The claim is sequential: from the reset (``rst_n`` and ``reg_rst_n`` low), with ``scan_en`` and ``test_mode`` held low, every output of ``fbc_top`` and every pin of every SRAM macro agrees in every cycle, for every input sequence on ``clk`` and ``reg_clk``. Registers are not paired one to one, so a register of 2.0 may load less often than its twin in 1.2 where the difference never shows. Each gate is read as the kit's cell, a latch that holds GATE while CLK is low with GCLK = CLK and (latch or SCE), not as an enable. The equivalence checker's own settings and messages are in the section Notes of the document Tools.

Method
------

A proof of the whole ``fbc_top`` found no answer in its budget, so the proof is split by unit:

- The five gated units are each their own top: ``fbc_record``, ``fbc_count``, ``fbc_capture``, ``fbc_fail_in`` and ``fbc_regs``. Each takes ``scan_en`` in 2.0 only, so 1.2's unit is given the same input, unread, and it is held low.
- Each lane is its own top at the parameters that ``fbc_top`` gives it (``LANE``, ``FIRST_ROW`` and ``LAST_ROW``). The summary fails if ``fbc_top`` gives a lane a set of parameters that no lane part proved.
- ``fbc_top`` is proved with those nine instances as boxes, compared at their pins in every cycle. It holds the sequencer, the window, the banks, the register port, the descramblers and the reset synchronizer.

A unit's proof holds for every input sequence from the unit's reset, and the reset of ``fbc_top`` resets every unit, so the parts together make the claim for the whole.

2.0 enables each edge buffer's read port only where a bitmap read can be issued, so its enable pin differs from 1.2's in the other cycles, and it cannot be compared as a pin. In both releases the port is taken apart in the same way. The macro stays a box, compared at every other pin (address, clock, the whole write port), with its enable tied high, so that its output stands for the word at the address in every cycle. A register on the port's clock loads that word when the enable and the read enable are high, as the kit's model of the macro loads its output register. The word at an address follows only from the writes, which are compared in every cycle, so it is the same free value in both releases. The releases are therefore compared only where they use the read data.

The broken case (``make lp-equiv-rtl-bad``, ``tests/cases/lp_equiv_bad.patch``) leaves the pick out of the enable of buffer 0's fail-bit gate in the record unit, so a picked fail bit is no longer cleared. The record unit's part found it not equivalent in 3 s, with a trace from reset that differs at ``rec_data[25]`` in cycle 12, and the target passed.

Results
-------

Run at commit 44020cf on 4 threads, each part with a budget of 1,800 s.

.. list-table::
   :header-rows: 1

   * - Part
     - 2.0 (lp/rtl at d15cb39)
     - Time
     - 2.0 at 2ac35cd (1.2's text)
     - Time
   * - fbc_record
     - EQUIVALENT
     - 38 s
     - EQUIVALENT
     - 33 s
   * - fbc_count
     - EQUIVALENT
     - 4 s
     - EQUIVALENT
     - 2 s
   * - fbc_capture
     - EQUIVALENT
     - 9 s
     - EQUIVALENT
     - 1 s
   * - fbc_fail_in
     - EQUIVALENT
     - 0 s
     - EQUIVALENT
     - 0 s
   * - fbc_regs
     - EQUIVALENT
     - 18 s
     - EQUIVALENT
     - 1 s
   * - fbc_lane, lanes 0 to 3
     - EQUIVALENT
     - 11 to 14 s
     - EQUIVALENT
     - 10 to 19 s
   * - fbc_top, units and lanes as boxes
     - UNDECIDED, no answer
     - 1,311 s of search
     - EQUIVALENT
     - 58 s
   * - the target
     - FAIL
     - 1,482 s
     - PASS
     - 208 s

The five units hold 50 of the 61 new gates, and their proofs took 69 s in all. They needed only the reset and each unit's own logic, also for the gates that a register opens from reset to the first edge after it (``in_reset``) and for the fail input's head and skid gates, whose enables leave out ``fail_valid``. The other 11 gates, the window's, are in the ``fbc_top`` part.

What is not proved
------------------

``fbc_top`` found no answer on 2.0 within its budget, so ``make lp-equiv-rtl`` fails and 2.0's RTL is not proved equal to 1.2's. Two changes of 2.0 lie in that part, and each alone was enough to stop the search:

- The window's row gates (commit 6d4d59f). The next rows copied the bank and edge output registers on every advancing edge and now copy them only with ``window_shift``. That holds only because a bank's output register loads only on the edge after a read that the sequencer counts, and ``window_shift`` stays high from then until the copy. The fact spans the sequencer, the eight banks and the window.
- The edge buffer's read enable (commit d15cb39). Its output register in 2.0 holds an older word in the cycles that 1.2 reads and 2.0 does not, and the two agree only in the cycles after a bitmap read, where the window loads it.

Runs on the ``fbc_top`` part, other than the target's:

.. list-table::
   :header-rows: 1

   * - RTL of 2.0
     - Setting
     - Budget
     - Result
   * - d15cb39
     - as the target
     - 3,600 s
     - no answer (2,386 s of search)
   * - d15cb39
     - gates read as enables
     - 1,800 s
     - no answer
   * - d15cb39
     - registers without reset may be chosen after the reset
     - 1,800 s
     - no answer
   * - d15cb39 with 1.2's sequencer and window
     - as the target
     - 900 s
     - EQUIVALENT, 131 s
   * - 1.2 against itself
     - as the target
     - 900 s
     - EQUIVALENT, 131 s
   * - the working copy before the commits, 1.2's window
     - as the target
     - 900 s
     - no answer
   * - the working copy before the commits, 1.2's sequencer
     - as the target, without the read port model
     - 900 s
     - no answer

A proof of the whole ``fbc_top``, flat, took 233 s for 1.2 against its own copy and found no answer in 1,800 s on the working copy before the commits.

Nothing else was run. The intermediate commits of 2.0's RTL were not proved one by one, since they came in together. The equivalence of the gates' timing, glitches on the gated clocks and crossings between ``clk`` and ``reg_clk`` are outside this proof.
