release-6
=========

The first release run of release 2.0 with the register-port repair: ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of commit 5bccf03, with an empty ``build/`` and an empty HOME, from 05:38 to 06:47 (69 minutes). It rebuilt 2.0's layout as in the working tree (final DEF b2e7183d4246) and 1.0's (99b63adbaefb) for its abstract.

Sign-off
--------

::

    PASS  mutants      2 of 2 items passed, 3349 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fbc_lp: run once with --record, and commit it
    SIGNOFF FAIL fbc_lp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed, among them slack, power, ir, drc, lvs, antenna, routing, gatesim, rtl, equiv, crossings, mutants and coverage.

========================== ==================================
Figure                     ``release-6``
========================== ==================================
workload power             99.53 mW (goal at most 119)
setup slack, slow/typ/fast +0.503, +1.604, +2.190 ns
hold slack, slow/typ/fast  +0.289, +0.190, +0.081 ns
static IR drop             0.072% (0.86 mV)
``clk`` skew, latency      0.560 ns, 2.583 ns at slow
placed cells               157,118
bench simulation           34.8 s
========================== ==================================

Project checks
--------------

All passed but two: ``check-slack-correlation`` (190 of 200 within 0.3 ns, largest +0.452 ns, on count table 2's chain; signoff/pending) and ``check-pins``, which found 240 of 2.0's pin shapes away from 1.0's: 2.0's floorplan placed its pins with the pin placer for its own netlist. ``lp-equiv-rtl`` stayed open as listed (record lp-equiv-2).

What followed
-------------

- 2.0's floorplan now takes 1.0's signal pins from a table (commit after 5bccf03), which moves every cell of the layout, so this layout is not released.
- The ``record`` check wants a row for ``fbc_lp`` in runs/signoff.csv from a run with ``--record`` on the layout that is released.
