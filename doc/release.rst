LANNER-FBC releases
===================

A release is a commit of this repository, named by that commit. ``make signoff`` from a clean checkout of it rebuilds and signs off every layout that it holds.

======== ======== ========================================================= ==================================
Release  Commit   Layout                                                    Sign-off
======== ======== ========================================================= ==================================
1.0      342fe52  ``build/fbc/``, final DEF sha256 99b63adbaefb              SIGNOFF PASS, run ``release-2``;
                                                                            rebuilt in ``release-3``: rebuilt bit for bit, 20 checks passed before it was stopped
1.1      4c6db67  ``build/fbc_eco1/``, the functional ECO of 1.1 on the     not signed off: SIGNOFF FAIL, run ``release-3``
                  1.0 layout, final DEF sha256 4e6297bcac8b
======== ======== ========================================================= ==================================

Release 1.1
-----------

What changed
~~~~~~~~~~~~

Release 1.1 keeps the specification's stall rule (LANNER-FBC specification, "Release 1.1"; design review R25 and R26). The RTL and testbench changes are patches in ``eco/eco1/`` that make applies to a copy under ``build/``, so ``rtl/``, ``tb/``, ``constraints/`` and the flow stay as released and the 1.0 layout still rebuilds bit for bit. The change went into the signed-off 1.0 database as a functional ECO (record eco-1). The patched RTL's changed cones were copied in, the released logic that lost its loads was removed, and the new cells were placed in the room that fill left, with every cell of 1.0 locked in place and size. 1.0 has no spare cells, so this is a placement ECO, not a metal-only one. The sign-off's synthesized netlist of 1.1 is the ECO netlist: 1.0's synthesized netlist with the same edits.

The ECO's frozen figures (sign-off, run ``release-3``): 1,039 cells added (the copied cones, the two lead registers that synthesis of 1.0 had dropped, one clock buffer before them, and repair cells), 336 removed, none of 1.0's resized or moved, and 3,048 nets rerouted, which misses the goal of 2,500 (record eco-1, "Size"). Ports, pins, pin order, outline, placement and clock tree are kept but for the cells that ``signoff/fbc_eco1_frozen.toml`` lists by name.

The release run
~~~~~~~~~~~~~~~

Run ``release-3`` (record release-3): ``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of commit 4c6db67 with an empty ``build/`` and an empty HOME. It rebuilt the 1.0 layout bit for bit (final DEF sha256 99b63adbaefb) and the ECO layout as in the working tree (4e6297bcac8b); every project check passed on both layouts but ``check-slack-correlation`` on the ECO's (listed). The two whole sign-offs side by side ran out of memory twice (the system stopped them); the ECO's whole sign-off then ran alone in the same checkout (``make signoff-eco-only``) and gave SIGNOFF FAIL with 30 checks passed and ``goals`` failed on ``nets_rerouted`` alone. 1.0's passed the 20 checks that it reached before it was stopped. Setup slack +0.213, +1.812 and +2.275 ns and hold slack +0.274, +0.170 and +0.092 ns at slow, typical and fast; workload power 139.9 mW; static IR drop 0.085%.

Views
~~~~~

``make eco-views`` writes the same set of views as for 1.0 under ``build/fbc_eco1/views/``, and ``make eco-check-views`` reads them back. In the checkout of ``release-3`` (run ``views-3``) every part passed: abstract, Liberty at each corner, SDC of both modes and the GDS view against the sign-off's report. The chip team's notes, LANNER-FBC integration notes, give the figures of 1.1 where they differ from 1.0's.

Not run or open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The ECO's goal of at most 2,500 rerouted nets is missed (3,048), and the project's ``check-slack-correlation`` fails on the ECO layout (194 of 200 endpoints within 0.3 ns); ``signoff/pending`` lists both with their causes.
- The kit's extra DRC rule sets on the 1.1 GDS (``signoff/fbc_eco1_decks.toml``, ``--only drc``, run ``so-eco-decks2``): sets 1, 2 and 4 ended with no marker, after 20, 61 and 84 minutes; sets 0, 3 and 5 did not finish, stopped after 91, 10 and 6 minutes to free memory for the release run. A set that did not finish is not a pass.
- At 8 lanes the throughput tile misses the scan goal (design review R27); 1.1 is built at 4 lanes.
- 1.0's whole sign-off was not completed in ``release-3``; ``make signoff`` now runs the two sign-offs one after the other, which has not been run yet.

Release 1.0
-----------

Release 1.0 is commit 342fe52 and is signed off: SIGNOFF PASS under the release bars (run ``release-2``). The release run from a clean checkout of e8e8eb4 (``release-1``) failed only the record check, for a figure without its row in ``runs/signoff.csv``, which commit 342fe52 added; ``release-2`` ran the sign-off again in that checkout after pulling it, on the same layout. The release run of 1.1, ``release-3``, rebuilt the 1.0 layout from an empty ``build/`` at commit 4c6db67, bit for bit (final DEF sha256 99b63adbaefb).

``release-1`` passed 29 checks of the sign-off under the release bars, DRC (main deck) and LVS among them, and every project check. Setup slack is +0.530, +1.813 and +2.277 ns at the slow, typical and fast corners, hold slack +0.239, +0.145 and +0.087 ns. Workload power is 140.6 mW and the static IR drop 0.086% on VDD. ``make views`` and ``make check-views`` passed in the same checkout (record views-2); their files are listed below and lie under ``build/fbc/views/``.

============================== ==================================================
View                           File
============================== ==================================================
layout                         ``fbc_top.gds``
abstract                       ``fbc_top.lef``
timing models                  ``fbc_top_slow.lib``, ``fbc_top_typ.lib``, ``fbc_top_fast.lib``
netlist                        ``fbc_top.v``
parasitics                     ``fbc_top_slow.spef``, ``fbc_top_typ.spef``, ``fbc_top_fast.spef``
constraints                    ``fbc_top_func.sdc``, ``fbc_top_shift.sdc``
============================== ==================================================

The flow and its two tables come with the sources: the per-layer R and C table in ``flow/layer_rc.tcl``, derived as the LANNER-FBC specification, "Routing layers and wire values", says, and the setup margin carried at each stage in ``doc/setup_margins.rst`` (``doc/setup_margins_eco1.rst`` for 1.1).
