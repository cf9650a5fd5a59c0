release-7
=========

The release run of release 2.0 on its released layout: ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` in the working tree at commit a0d0d18, from 07:49 to 08:41. The layout (final DEF f318bdfd7409) was made by ``make lp-layout`` at 9510bbd, and a clean-checkout run of ``.ci/run`` at 9510bbd rebuilt it; the commits between change only the pending list, run records and runs/signoff.csv, whose rows for ``fbc_lp`` come from run ``so-lp-rec`` on the same layout.

Sign-off
--------

::

    PASS  routing      6 of 6 items passed, 2572 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS fbc_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================== ==================================
Figure                     ``release-7``
========================== ==================================
workload power             95.30 mW (goal at most 119)
setup slack, slow/typ/fast +0.175, +1.503, +2.118 ns
hold slack, slow/typ/fast  +0.273, +0.145, +0.065 ns
static IR drop             0.056% (0.67 mV)
``clk`` skew, latency      0.601 ns, 2.505 ns at slow
placed cells               156,505
bench simulation           31.5 s
========================== ==================================

Project checks
--------------

::

    PASS lp-check-route          PASS lp-scan-shift-final       PASS lp-check-lp-lockstep
    PASS lp-equiv-routed         PASS lp-reset-x-final          OPEN lp-lp-equiv-rtl
    PASS lp-check-clock-tree     PASS lp-check-gate-test-enable PASS lp-margin-table
    PASS lp-check-outline        PASS lp-check-regport-reset    PASS lp-check-pins
    PASS lp-check-layer-rc       OPEN lp-check-slack-correlation

``check-clock-tree``: insertion 2.737 ns at the latest sink, skew 0.564 ns over 20,628 sinks. ``check-slack-correlation``: 190 of 200 endpoints within 0.3 ns, largest +0.777 ns on lane 0's row-0 sums. ``lp-equiv-rtl``: the ``fbc_top`` part undecided, as in record lp-equiv-2. Both open items stand in signoff/pending.

Not run here: a clean clone of this commit for the sign-off itself, and the kit's extra DRC rule sets (``[decks] extra_rules = false``, as for 1.0).
