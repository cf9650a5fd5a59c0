release-8
=========

The release run of release 2.0 on its layout with the slack correlation met (record lp-corr-1): ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of commit 6a7299b, with an empty ``build/`` and an empty HOME, from 11:38 to 12:43 (65 minutes). It made 2.0's layout with final DEF sha256 c1dc4bcfc223, as in the working tree, and 1.0's with 99b63adbaefb, whose abstract ``check-pins`` compares.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 537 s
    PASS  lvs          12 of 12 items passed, 1637 s
    PASS  slack        42 of 42 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 2580 s
    PASS  ir           2 of 2 items passed, 2855 s
    PASS  routing      6 of 6 items passed, 3296 s
    PASS  mutants      2 of 2 items passed, 3528 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS fbc_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================== ================================== ==================================
Figure                     ``release-7`` (f318bdfd7409)       ``release-8`` (c1dc4bcfc223)
========================== ================================== ==================================
workload power             95.30 mW                           95.04 mW (goal at most 119)
setup slack, slow/typ/fast +0.175, +1.503, +2.118 ns          +0.319, +1.692, +2.282 ns
hold slack, slow/typ/fast  +0.273, +0.145, +0.065 ns          +0.352, +0.203, +0.104 ns
static IR drop             0.056% (0.67 mV)                   0.071% (0.86 mV)
``clk`` skew, latency      0.601 ns, 2.505 ns at slow         0.406 ns, 2.464 ns at slow
placed cells               156,505                            162,987
wire length                10.92 m                            10.30 m
bench simulation           31.5 s                             39.6 s
========================== ================================== ==================================

Mutants: 90% of all and 95% of control mutants caught, by the design's own bench alone as at any release. Survivors 5, 9, 14 and 104. The register-port bench's tag sweep, an extra bench, caught 9 in run ``so-tag-mut``.

Project checks
--------------

::

    PASS lp-check-route          PASS lp-scan-shift-final       PASS lp-check-lp-lockstep
    PASS lp-equiv-routed         PASS lp-reset-x-final          OPEN lp-lp-equiv-rtl
    PASS lp-check-clock-tree     PASS lp-check-gate-test-enable PASS lp-margin-table
    PASS lp-check-outline        PASS lp-check-regport-reset    PASS lp-check-pins
    PASS lp-check-layer-rc       PASS lp-check-slack-correlation

``check-slack-correlation``: 200 of 200 endpoints within 0.3 ns, largest difference -0.183 ns. ``check-clock-tree``: insertion 2.700 ns at the latest sink, skew 0.489 ns over 20,628 sinks. ``lp-equiv-rtl``: the ``fbc_top`` part undecided, as in record lp-equiv-2, and listed in signoff/pending. The margin table (doc/setup_margins_lp.rst) is the one this run wrote.

``make lp-check-views THREADS=8`` ran in the same checkout after the sign-off (3 minutes), and every part passed: the abstract, the Liberty at each corner (largest difference -0.0039 ns against a tolerance of 0.010 ns), the SDC of both modes, the GDS view against the sign-off's report, and the netlist view, proved equal to 2.0's RTL.

Not run here: the kit's extra DRC rule sets (``[decks] extra_rules = false``, as for 1.0), and ``make signoff-1.2``.
