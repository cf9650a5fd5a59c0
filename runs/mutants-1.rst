Mutants: survivors and better tests
===================================

Runs ``mutants-1`` and ``mutants-2``: the sign-off's mutant check (``signoff run signoff/fbc.toml --only mutants``, four threads, about 20 to 27 minutes). ``mutants-1`` ran on commit 1d9b3dd's testbench and the RTL before commit 501c2f0; ``mutants-2`` on commit 71b8490. The draw follows the text of the RTL's expressions, so commit 501c2f0 swapped three of its mutants.

============ ====================== ======================
Draw         mutants-1              mutants-2
============ ====================== ======================
all modules  25 of 30 (bar 26)      26 of 30
control      17 of 20 (bar 14)      18 of 20
============ ====================== ======================

Survivors of ``mutants-1`` and the tests added for them, all written from the specification:

- A lane's 5x5 sum one too high where the row two above has an even 5-wide sum, and one row's line flag stuck at 0: new run ``masks``, with a tile that has exactly one fail in every row and column under a row and then a column line threshold of 1, and bands of fails whose 3x3, 5x5 and 8x8 counts sit one below the thresholds at every lane and position. Both caught.
- The register front end reloading its held address and data on every cycle: ``regrst_sweep`` now puts a different write on the bus when ``reg_rst_n`` asserts. Caught.
- A lane's cluster threshold with bit 2 forced high (new in the draw after commit 501c2f0): ``masks`` now has tiles in pass 7's columns whose 5x5 counts lie at and just above cluster thresholds with bit 2 clear. Caught.

Left, with the reason:

- The core reset synchronizer releasing one cycle early: no output has a cycle-exact time after ``rst_n`` is released.
- Two terms of the sequencer's capped fail count and one bit of its lead counter: they change only when a stall happens, and the specification fixes ``SCAN_CYCLES`` and ``LATENCY_MAX`` exactly only for tiles that need no stall.
- The register file's acknowledge not reset by ``rst_n``: the ``ack_sweep`` run now reads back after each reset, but the front end's own reset of the acknowledge path hides this one; not worked out further.
- The clear starting before the end-of-tile record is taken: ``eoc`` holds ``rec_ready`` low around that record and watches ``fail_ready`` and ``STATUS.clearing``, and sees no difference.
