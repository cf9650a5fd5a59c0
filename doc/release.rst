LANNER-FBC releases
===================

A release is a commit of this repository, named by that commit. ``make signoff`` from a clean checkout of it rebuilds and signs off every layout that it holds.

======== ======== ========================================================= ==================================
Release  Commit   Layout                                                    Sign-off
======== ======== ========================================================= ==================================
1.0      342fe52  ``build/fbc/``, final DEF sha256 99b63adbaefb              SIGNOFF PASS, run ``release-2``
1.1      b31f334  ``build/fbc_eco1/``, the functional ECO of 1.1 on the     not signed off
                  1.0 layout, final DEF sha256 ce1a3da85ba5
======== ======== ========================================================= ==================================

Release 1.1
-----------

Release 1.1 keeps the specification's stall rule (LANNER-FBC specification, "Release 1.1"; design review R25 and R26). The RTL and testbench changes are patches in ``eco/eco1/`` that make applies to a copy under ``build/``, so ``rtl/``, ``tb/``, ``constraints/`` and the flow stay as released and the 1.0 layout still rebuilds bit for bit. The change went into the signed-off 1.0 database as a functional ECO (record eco-1). The patched RTL's changed cones were copied in, the released logic that lost its loads was removed, and the new cells were placed in the room that fill left, with every cell of 1.0 locked in place and size. 1.0 has no spare cells, so this is a placement ECO, not a metal-only one.

The ECO removed 336 cells, added 973 (625 cells copied from the patched netlist's cones less those that repair replaced, the two lead registers that synthesis of 1.0 had dropped, one clock buffer before them, and repair cells), resized and moved none of 1.0's, and routed 1,635 nets again. The flow's slack after the ECO is +0.127 ns setup at slow and +0.111 ns hold at fast. The ECO's whole sign-off (run ``signoff-eco1``, on the working tree at commit b31f334) passed every check that had ended when this was written, the frozen check among them, but for ``equiv``, which left 52 registers of the unchanged window undecided; the sign-off's timing tables give setup slack +0.231, +1.812 and +2.275 ns and hold slack +0.273, +0.170 and +0.092 ns at the slow, typical and fast corners.

Views
~~~~~

``make eco-views`` writes the same set of views as for 1.0 under ``build/fbc_eco1/views/``, and ``make eco-check-views`` reads them back. On the ECO layout the abstract, the Liberty models at each corner (every port within 0.0026 ns of the block's own slack) and the SDC views passed; the GDS and netlist views were not checked, since the sign-off's report was not complete. The chip team's notes, LANNER-FBC integration notes, give the figures of 1.1 where they differ from 1.0's.

Not run or open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The release run from a clean checkout, ``make signoff`` over both layouts under the release bars, was not made, and ``runs/signoff.csv`` has no rows for ``fbc_eco1``.
- The sign-off's ``equiv`` on the ECO netlist (52 undecided registers) and the project's ``check-slack-correlation`` on the ECO layout are open, as ``signoff/pending`` lists them.
- The scan chains of the ECO layout miss one of the two added registers (``scan-shift-final``); the fix in the ECO's edits has not been laid out. ``equiv-routed`` ended undecided.
- The kit's extra DRC rule sets were started on the 1.1 GDS and had not ended.
- At 8 lanes the throughput tile misses the scan goal (design review R27); 1.1 is built at 4 lanes.

Release 1.0
-----------

Release 1.0 is commit 342fe52 and is signed off: SIGNOFF PASS under the release bars (run ``release-2``). The release run from a clean checkout of e8e8eb4 (``release-1``) failed only the record check, for a figure without its row in ``runs/signoff.csv``, which commit 342fe52 added; ``release-2`` ran the sign-off again in that checkout after pulling it, on the same layout. No release run of 1.1 from a clean checkout has been made yet, so the 1.0 layout has not been rebuilt from an empty ``build/`` at a commit of 1.1; the 1.0 stages of the working tree were found up to date after the changes of 1.1, which left the released flow's inputs unchanged.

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
