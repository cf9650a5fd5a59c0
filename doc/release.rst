LANNER-FBC release 1.0
======================

Release 1.0 of LANNER-FBC is commit 342fe52, tagged ``v1.0``, and it is signed off: SIGNOFF PASS under the release bars (run ``release-2``). The release run from a clean checkout of e8e8eb4 (``release-1``) failed only the record check, for a figure without its row in ``runs/signoff.csv``, which commit 342fe52 added; ``release-2`` ran the sign-off again in that checkout after pulling it, on the same layout.

Delivered
---------

The views are written by ``make views`` from the routed database of the release run and read back by ``make check-views``. The chip team's notes are in LANNER-FBC integration notes.

============================== ==================================================
View                           File under ``build/fbc/views/``
============================== ==================================================
layout                         ``fbc_top.gds``
abstract                       ``fbc_top.lef``
timing models                  ``fbc_top_slow.lib``, ``fbc_top_typ.lib``, ``fbc_top_fast.lib``
netlist                        ``fbc_top.v``
parasitics                     ``fbc_top_slow.spef``, ``fbc_top_typ.spef``, ``fbc_top_fast.spef``
constraints                    ``fbc_top_func.sdc``, ``fbc_top_shift.sdc``
============================== ==================================================

The flow and its two tables come with the sources: the per-layer R and C table in ``flow/layer_rc.tcl``, derived as the LANNER-FBC specification, "Routing layers and wire values", says, and the setup margin carried at each stage in ``doc/setup_margins.rst``, generated from the release run.

Release run
-----------

The release run was made from a clean checkout of e8e8eb4 with an empty ``build/`` and an empty HOME, and the sign-off made again in it after pulling 342fe52 (``release-2``)::

    make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release
    make views check-views THREADS=8

Run ``release-1`` (record release-1) rebuilt the layout bit for bit as run ``s5e`` and passed 29 checks of the sign-off under the release bars, DRC (main deck) and LVS among them, and every project check. Setup slack is +0.530, +1.813 and +2.277 ns at the slow, typical and fast corners, hold slack +0.239, +0.145 and +0.087 ns. Workload power is 140.6 mW and the static IR drop 0.086% on VDD. ``make views`` and ``make check-views`` then passed in the same checkout (record views-2): each port's slack at the Liberty models within 0.0026 ns of the block's own at its corner, the SDC views exact, the netlist view proved equal to the RTL, and the GDS the one that the sign-off's decks passed.

Not run
-------

- The kit's extra DRC rule sets, which the sign-off leaves out of a release over 10,000 cells.
- The views at a chip top: the abstract and the models were loaded into a fresh session of the flow and compared with the block's own timing, but not placed and routed at a top.
- Anything at 8 lanes.

Open
----

- A whole run from an empty ``build/`` at commit 342fe52 itself; ``release-2`` reused the layout of the clean checkout of e8e8eb4.
- The engine's stall rule against the specification's (design review R25, R26), kept as a listed miss of the testbench.
