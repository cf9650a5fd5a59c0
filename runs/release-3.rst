release-3
=========

Run ``release-3`` is ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of commit 4c6db67 with an empty ``build/`` and an empty HOME. Every stage to GDS took about 10 minutes; the 1.0 layout came out bit for bit (final DEF sha256 99b63adbaefb) and the ECO layout as in the working tree (final DEF sha256 4e6297bcac8b).

- First attempt (16:39 UTC): the two whole sign-offs ran side by side beside the extra DRC rule sets of run ``so-eco-decks2``; the system stopped both sign-offs for want of memory (exit 137). Every project check on both layouts had passed, but ``eco1-check-slack-correlation`` (listed).
- Second attempt, same checkout, extra DRC stopped: the same command; every stage was up to date. Side by side the two sign-offs reached 48 GB of 47, and the system stopped the ECO's. 1.0's had passed the 20 checks it reached (lock, design, size, placement, structure, antenna, crossings, grid, parasitics, equiv, electrical, slack, corners, bench, exceptions, clocks, constrained, sdc) and was stopped by hand so that the ECO's could run alone.
- Third attempt: ``make signoff-eco-only THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release`` in the same checkout, 71 minutes. Its sign-off's last lines::

    PASS  drc          3 of 3 items passed, 3246 s
    PASS  macros       15 of 15 items passed, 3301 s
    PASS  power        4 of 4 items passed, 3420 s
    PASS  gatesim      24 of 24 items passed, 3474 s
    PASS  ir           2 of 2 items passed, 3860 s
    PASS  rtl          7 of 7 items passed, 4131 s
    PASS  mutants      2 of 2 items passed, 4132 s
    PASS  routing      6 of 6 items passed, 4241 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        13 of 14 items passed, 0 s
            fail nets_rerouted: 3048 (at most 2500) [open: 3,048 nets rerouted against the goal of at most 2,500 (run so-eco-rec7 on ECO layout 4e6297bcac8b): the g
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF FAIL fbc_eco1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

and the project checks on the ECO layout::

    PASS eco1-check-route
    PASS eco1-equiv-routed
    PASS eco1-check-clock-tree
    PASS eco1-check-outline
    PASS eco1-check-layer-rc
    OPEN eco1-check-slack-correlation: see build/fbc_eco1/check-slack-correlation.log
    PASS eco1-scan-shift-final
    PASS eco1-reset-x-final
    PASS eco1-margin-table

The one failure is the goal ``nets_rerouted``, listed in ``signoff/pending`` with its cause (record eco-1, "Size"). Setup slack +0.213, +1.812 and +2.275 ns and hold slack +0.274, +0.170 and +0.092 ns at slow, typical and fast; workload power 139.9 mW; static IR drop 0.085% (1.02 mV). ``make eco-views`` and ``make eco-check-views`` then passed in the same checkout (run ``views-3``: abstract, Liberty at each corner, SDC of both modes, GDS against this report).

``make signoff`` now runs the two sign-offs one after the other; that form has not been run yet.
