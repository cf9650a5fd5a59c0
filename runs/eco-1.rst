eco-1: the stall rule as a functional ECO on the 1.0 layout
===========================================================

Release 1.1 changes the scan sequencer so that it keeps the specification's stall rule (design review R25, R26). The change is a patch of 14 added and 2 removed lines in ``fbc_scan_ctrl.sv`` (``eco/eco1/rtl.patch``), put into release 1.0's routed database (layout ``s5e``, final DEF sha256 99b63adbaefb) by the ECO stage of ``make eco-layout``. These are the ECO stage's runs on commits 39fb4a7 to b31f334, at 8 threads; the last of them (final DEF sha256 ce1a3da85ba5) is the layout that the sign-off judged.

Where the change lands
----------------------

``make eco-equiv-rtl`` compares every module of 1.0 with 1.1 as its own top at ``LANES`` = 4. All modules but the sequencer are proved equal, ``fbc_top`` with the sequencer as a box. The sequencer differs at 63 points: the output ``bank_rd_en`` and the next state of ``scan_count``, ``scan_cycles``, ``lead_base``, ``lead_small[3]``, ``rd_group``, ``rd_pass``, ``rd_done``, ``rd_repeat``, ``eva_new``, ``eva_quiet``, ``eva_valid``, ``have_prev``, ``correct_pipe[0]``, ``g_lead4.late_add`` and ``status_scanning``. At 8 lanes, run by hand once, it differs at 66 points, with ``g_lead8.pending`` and ``lead_small[0]`` to ``[3]`` added.

Between the released and the patched synthesized netlists the equivalence checker finds 87 points in three rounds: the sequencer's registers above, the read and memory enables of the eight banks, their ``read_done`` registers and the window's ``edge_load``. Two register bits, ``u_scan_ctrl.lead_small[1]`` and ``[2]``, exist only in the patched netlist: synthesis of 1.0 dropped them as unused, since a lead of at most 7 needs only bit 3, and the patched limit of 5 reads them.

How the stage works
-------------------

- The patched RTL is synthesized with the released script but without inferred clock gates. The first trial inferred 15 gates on the fail input's skid register, which the released netlist does not have, because the tool's choice follows timing.
- The 81 points' new cones are copied from the patched netlist down to nets that the layout already carries. Candidates come from simulating both netlists on shared random leaf values, and a candidate is taken only when a SAT solver shows the two nets equal: 439 were taken and 255 refused. 610 cells were copied, 72 layout nets moved whole with their buffer trees, 11 sinks were reconnected alone, and the 310 cells of the released cones that lost every load were removed.
- 1.0 has no spare cells, so this is a placement ECO, not a metal-only one. Fill comes out, each new cell starts at the mean of the pins that it connects to (nets of more than 24 pins left out) and is legalized with every cell of 1.0 locked. Repair may size the new cells and add buffers but touches no cell of 1.0, with the flow's margins of 0.09 ns setup and 0.06 ns hold. Only the nets of new, moved or resized cells are routed again, and repair runs again on the routed extraction until timing and the electrical limits are met. The finish stage then fills, connects the supplies and writes the GDS.
- Each added register takes the reset and scan enable of its neighbour bit, joins the scan chain right after it, and is clocked from a leaf of the same tree.

Trials
------

========================================= ======================= =======================================================
Trial                                      Result                  Cause and next step
========================================= ======================= =======================================================
added registers on their neighbour's leaf  setup +0.141 ns, fanout the leaf drove 10 sinks against the library's limit of
                                           10 on one clock leaf    8; the registers move to a leaf with room
nearest leaf with room                     setup -0.135 ns at      their next state runs from the banks' output registers
                                           ``lead_small[1:2]``     through the fail count and the lead sum, about 40
                                                                   stages, mostly 1.0's cells, which repair may not size;
                                                                   the leaf's clock came 0.09 ns before the launch
                                                                   registers'
latest-arriving leaf with room within      setup +0.077 ns,        the outputs of the two registers have 2.9 ns of setup
250 um                                     hold +0.111 ns          slack, so a later clock costs nothing there
the same, on a later netlist                setup +0.006 to +0.029  the path's cells are 1.0's and repair may not size
                                           ns                      them; one added clock buffer before the two registers
                                                                   captures their next state later: +0.103 ns
the layout above in the sign-off's gate     ``workload`` fails on   the equivalence checker lists only the points near the
simulation (run ``so-eco-rec``)             the final netlist       first difference it finds: 7 points of the sequencer
                                           (record 380, column 0   (``rd_pass``, ``rd_done``, two bits of ``scan_cycles``,
                                           for 61)                 ``rd_group[5]``) were left with the released logic.
                                                                   The points found are now made inputs of both netlists
                                                                   and the checker runs again until it finds the two
                                                                   equal; 87 points in three rounds
========================================= ======================= =======================================================

Size
----

======================= ========= ===========================================================================
Figure                  ECO       Goal set from the trial before the first sign-off run
======================= ========= ===========================================================================
cells added             973       at most 1,500: cells copied from the changed cones, 2 registers, 1 clock
                                  buffer and the repair cells
cells removed           336       at most 400
cells resized           0         0
cells moved             0         0
nets rerouted           1,635     at most 2,500
======================= ========= ===========================================================================

The sign-off's frozen check passed on this layout (run ``signoff-eco1``): ports, pins, pin order, outline, placement and clock tree, with the 336 removed cells, the two added registers and their clock buffer listed by name in ``signoff/fbc_eco1_frozen.toml``, which ``make eco-frozen`` writes from the stage's change list.

Timing
------

The flow's extracted slack of the released layout without fill, and of the ECO layout after the finish stage (ns):

============ ============== ============== ============== ============== ============== ==============
Layout        setup slow     setup typical  setup fast     hold slow      hold typical   hold fast
============ ============== ============== ============== ============== ============== ==============
1.0           +0.592         +1.774         +2.215         +0.244         +0.151         +0.100
1.1           +0.127         +1.772         +2.214         +0.281         +0.175         +0.111
============ ============== ============== ============== ============== ============== ==============

The worst setup paths run from the banks' output registers to ``u_scan_ctrl.lead_small[1]`` and ``[2]``.

Sign-off
--------

``signoff run signoff/fbc_eco1.toml --record`` (run ``signoff-eco1``, 11 threads) on this layout had not ended when the record was written. Its lines so far::

    PASS  frozen       7 of 7 items passed, 1258 s
    PASS  slack        42 of 42 items passed, 906 s
    PASS  electrical   19 of 19 items passed, 877 s
    PASS  bench        16 of 16 items passed, 609 s
    PASS  coverage     4 of 4 items passed, 1020 s
    PASS  gatesim      24 of 24 items passed, 2033 s
    ERROR equiv        5 of 6 items passed, 1237 s
            error registers: 52 of 20441 registers' next states are undecided: u_window.next_row_fails[0], ...

Lock, design, size, structure, antenna, grid, placement, crossings, macros, parasitics, corners, exceptions, constrained, clocks and sdc passed too. Its timing tables give setup slack +0.231, +1.812 and +2.275 ns and hold slack +0.273, +0.170 and +0.092 ns at slow, typical and fast (1.0 in ``release-1``: +0.530, +1.813, +2.277 and +0.239, +0.145, +0.087). The undecided registers are in the window, which the patch does not change: the ECO netlist keeps 1.0's synthesis there and the sign-off compares it with the patched resynthesis, which is built differently. On the layout before the last one (``so-eco-rec``), the sign-off's gate simulation of the workload failed with a record's column wrong, which found the incomplete list of points; on this one the gate simulation passed in all 24 runs.

The project's ``check-route`` passed on this layout. ``check-slack-correlation`` failed on the layout before (157 of 200 within 0.3 ns, largest -0.716 ns): the estimate after global routing reads about 20% more capacitance than the extraction, which is small on the SRAM read paths that were 1.0's worst endpoints and adds up to 0.7 ns on the ECO's long paths from the banks' output registers through the fail count to the read decision. ``check-clock-tree``, ``check-outline`` (on the kept floorplan), ``check-layer-rc`` and ``reset-x-final`` passed. ``equiv-routed`` ended undecided after 3,600 s with 542 points open. ``scan-shift-final`` failed: the chains hold 20,440 of 20,441 flops, since both added registers were put after the same neighbour and the second insertion replaced the first; ``flow/eco_cones.py`` now chains them one after the other, and that change has not been laid out.

Stall runs and stress tiles
---------------------------

The testbench patch (``eco/eco1/tb.patch``) plans every tile with the specification's pick limit, lets one run make several tests in turn (``+test=a,b``), and adds ``stall_reserve`` (R25), ``stall_backlog`` (R26) and ``stress``. Each stall run fails on 1.0 and passes on 1.1 at 4 and at 8 lanes (Poppy; Verilator at 4 lanes for 1.1). ``stress`` makes four seeds of fail-dense tiles, with clusters and line segments across group and pass boundaries and dense groups 62 and 63, the last seed with ``rec_ready`` high 85% of the time. It measures each group's first-record latency from the read that completes its window, checks it against the limit of 10 where ``rec_ready`` stayed high, and passes on both releases:

====== =============================== =============================== =============================== ===============================
Seed    4 lanes, 1.0                    4 lanes, 1.1                    8 lanes, 1.0                    8 lanes, 1.1
====== =============================== =============================== =============================== ===============================
1       latency 10, 1,468 scan cycles   latency 8, 1,505                latency 10, 1,088               latency 8, 1,182
2       10, 1,459                       8, 1,509                        10, 1,115                       8, 1,202
3       10, 1,478                       8, 1,507                        10, 1,109                       8, 1,193
4       10, 1,970                       8, 1,969                        10, 1,662                       8, 1,735
====== =============================== =============================== =============================== ===============================

Poppy draws these tiles; Verilator's random generator draws other tiles from the same seeds (1.1 at 4 lanes: latency 8, 1,520, 1,506, 1,440 and 1,860 scan cycles).

At 8 lanes (``make eco-lanes8``) the five stall runs pass on 1.1 and the throughput tile takes 584 scan cycles against 520 (R27): the read that completes a group without fails is decided before that group's count is out, so it waits a cycle behind a group of two fails. 584 x 8 = 4,672 is above the scan goal of 4,300, so ``workload`` is a listed miss at 8 lanes. The release is built at 4 lanes, where the throughput tile takes 1,040 cycles as in 1.0.

Not done or weak
----------------

- The ``stress`` run watches bank 0's macro pins inside the design to see when reads are issued, since no port shows them.
- The testbench's plan at 8 lanes holds the same one-cycle wait as the engine, so only the throughput tile's scan cycles show R27.
- ``make eco-equiv-rtl`` runs at 4 lanes only; the 8-lane comparison was made once by hand. Its sequencer list rests on the checker's diagnosis of 63 points, not on a certificate.
- The list of changed points ends where the equivalence checker finds no further difference in 300 s; that it is whole is proved only by the layout's equivalence checks, which had not decided.
- The copied cones are larger than the change: the patched synthesis restructured logic that the layout already has, and only matches that the solver showed equal were taken.
