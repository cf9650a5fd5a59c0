eco-1: the stall rule as a functional ECO on the 1.0 layout
===========================================================

Release 1.1 changes the scan sequencer so that it keeps the specification's stall rule (design review R25, R26). The change is a patch of 14 added and 2 removed lines in ``fbc_scan_ctrl.sv`` (``eco/eco1/rtl.patch``), put into release 1.0's routed database (layout ``s5e``, final DEF sha256 99b63adbaefb) by the ECO stage of ``make eco-layout``. These are the ECO stage's runs on commits 39fb4a7 to 4c6db67, at 8 threads. The layout of b31f334 (final DEF sha256 ce1a3da85ba5) was the first that the whole sign-off judged; the layout of commit 4cb4a14 onwards (final DEF sha256 4e6297bcac8b, GDS 8538a5668b5b), which chains both added registers, is the one that the runs below judge unless they name the other.

Where the change lands
----------------------

``make eco-equiv-rtl`` compares every module of 1.0 with 1.1 as its own top at ``LANES`` = 4. All modules but the sequencer are proved equal, ``fbc_top`` with the sequencer as a box. The sequencer differs at 63 points: the output ``bank_rd_en`` and the next state of ``scan_count``, ``scan_cycles``, ``lead_base``, ``lead_small[3]``, ``rd_group``, ``rd_pass``, ``rd_done``, ``rd_repeat``, ``eva_new``, ``eva_quiet``, ``eva_valid``, ``have_prev``, ``correct_pipe[0]``, ``g_lead4.late_add`` and ``status_scanning``. At 8 lanes, run by hand once, it differs at 66 points, with ``g_lead8.pending`` and ``lead_small[0]`` to ``[3]`` added.

Between the released and the patched synthesized netlists the equivalence checker finds 87 points in three to five rounds (the rounds end on a time budget, so their number varies from run to run; the list came out the same, 87 points, in each of the last four runs): the sequencer's registers above, the read and memory enables of the eight banks, their ``read_done`` registers and the window's ``edge_load``. Two register bits, ``u_scan_ctrl.lead_small[1]`` and ``[2]``, exist only in the patched netlist: synthesis of 1.0 dropped them as unused, since a lead of at most 7 needs only bit 3, and the patched limit of 5 reads them.

How the stage works
-------------------

- The patched RTL is synthesized with the released script but without inferred clock gates. The first trial inferred 15 gates on the fail input's skid register, which the released netlist does not have, because the tool's choice follows timing.
- The 81 points' new cones are copied from the patched netlist down to nets that the layout already carries. Candidates come from simulating both netlists on shared random leaf values, and a candidate is taken only when a SAT solver shows the two nets equal: 439 were taken and 255 refused. 610 cells were copied, 72 layout nets moved whole with their buffer trees, 11 sinks were reconnected alone, and the 310 cells of the released cones that lost every load were removed.
- 1.0 has no spare cells, so this is a placement ECO, not a metal-only one. Fill comes out, each new cell starts at the mean of the pins that it connects to (nets of more than 24 pins left out) and is legalized with every cell of 1.0 locked. Repair may size the new cells and add buffers but touches no cell of 1.0, with the flow's margins of 0.09 ns setup and 0.06 ns hold. Only the nets of new, moved or resized cells are routed again, and repair runs again on the routed extraction until timing and the electrical limits are met. The finish stage then fills, connects the supplies and writes the GDS.
- Each added register takes the reset and scan enable of its neighbour bit, joins the scan chain right after it (several added after one neighbour join one after the other), and is clocked from a leaf of the same tree.
- The same edits, drawn against 1.0's synthesized netlist and applied by the same script (``flow/eco_edits.tcl``), give the ECO netlist (``build/fbc_eco1/eco/netlist/fbc.v``, 127,239 cells): 1.0's synthesis with the patch's cones, the added registers' scan inputs tied as their neighbour's. It is the sign-off's ``files.synth`` for 1.1. The sign-off's ``equiv`` first compared the layout with the patched RTL's own resynthesis and left 52 registers of the window's fail-count adders undecided (run ``signoff-eco1``): the two syntheses build those adders differently, and the layout keeps 1.0's. Against the ECO netlist it passes, and the sign-off's ``rtl`` check compares the layout with the patched RTL itself.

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
the layout of b31f334 in the project's      20,440 of 20,441 flops  both added registers were put after one neighbour and
``scan-shift-final``                        on the chains           the second insertion replaced the first; the edits now
                                                                   chain them in turn: 20,441 of 20,441 (``eco-checks4``)
========================================= ======================= =======================================================

Size
----

======================= ========= ===========================================================================
Figure                  ECO       Goal set from the trial before the first sign-off run
======================= ========= ===========================================================================
cells added             1,039     at most 1,500: cells copied from the changed cones, 2 registers, 1 clock
                                  buffer and the repair cells
cells removed           336       at most 400
cells resized           0         0
cells moved             0         0
nets rerouted           3,048     at most 2,500: **missed**. The goal was set from the stage's own count of
                                  the nets it routed again (1,635 on the trial, 1,700 on this layout). The
                                  frozen figure counts every net whose wires differ from 1.0's. A comparison
                                  of the NETS sections of the two DEFs (by hand, once; not the sign-off's)
                                  splits them into the 1,039 nets of the added cells, the nets of the 336
                                  removed cells, 661 kept nets whose pins changed, and 1,019 kept nets that
                                  the detailed router ripped up and routed again while it cleared the 2,004
                                  violations of its first iteration; where those lie was not looked into.
                                  Listed in ``signoff/pending``; the goal is kept
======================= ========= ===========================================================================

One change was tried against the router's ripple (run ``exp1``: the patch ``runs/exp1-hold-kept-nets.patch`` applied to a copy of ``flow/``, and the ECO stage's script run from that copy on the same inputs, 4 threads): every kept net with wires was set ``dont_touch`` during each detailed route of the stage. The router went through the same iterations with the same violation counts and wrote the same database (eco.odb sha256 6483763823da), so it does not read ``dont_touch`` on wires; the 1,019 kept nets are already changed in the stage's database, before the finish stage. Not tried yet: leaving the new cells more room (placement padding around them), so that fewer new wires crowd the kept ones, and routing the new nets on upper layers.

The figures are the sign-off's (run ``so-eco-rec7``). Its frozen check passed on this layout: ports, pins, pin order, outline, placement and clock tree, with the 336 removed cells, the two added registers and their clock buffer listed by name in ``signoff/fbc_eco1_frozen.toml``, which ``make eco-frozen`` writes from the stage's change list.

Timing
------

The flow's extracted slack of the released layout without fill, and of the ECO layout after the finish stage (ns):

============ ============== ============== ============== ============== ============== ==============
Layout        setup slow     setup typical  setup fast     hold slow      hold typical   hold fast
============ ============== ============== ============== ============== ============== ==============
1.0           +0.592         +1.774         +2.215         +0.244         +0.151         +0.100
1.1 (b31f334) +0.127         +1.772         +2.214         +0.281         +0.175         +0.111
1.1           +0.082         +1.772         +2.214         +0.282         +0.175         +0.111
============ ============== ============== ============== ============== ============== ==============

The worst setup paths run from the banks' output registers to ``u_scan_ctrl.lead_small[1]`` and ``[2]``. The flow's setup slack of the last layout, +0.082 ns, ends within the margin of 0.09 ns that repair aims at: repair passes stop once slack and the electrical limits are met, and the path's cells are 1.0's, which it may not size.

Sign-off
--------

On the layout of b31f334, ``signoff run signoff/fbc_eco1.toml --record`` (run ``signoff-eco1``) had not ended at the session's stop. All checks that had ended passed but ``equiv``, which left 52 registers of the window's adders undecided against the patched resynthesis (see above); gate simulation passed in all 24 runs.

On the last layout, with the ECO netlist as ``files.synth``, these runs were made in the working tree of commit 4cb4a14 with the files of 4c6db67 (run ``so-eco-rec7``: ``--only equiv,frozen,size,bench,placement,routing,power,slack,clocks,exceptions,constrained,goals --record``, 6 threads; run ``so-eco-rtl``: ``--only rtl``)::

    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  frozen       7 of 7 items passed, 476 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  slack        42 of 42 items passed, 754 s
    PASS  bench        16 of 16 items passed, 1503 s
    PASS  power        4 of 4 items passed, 1624 s
    FAIL  goals        13 of 14 items passed, 0 s
            fail nets_rerouted: 3048 (at most 2500)
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    PASS  rtl          7 of 7 items passed, 1158 s
            note: not a full proof: 2414 of 65030 compare points rest on 20000 random cycles (g_lane[0].u_lane.g_vertical[0].count5_q[2], ...)

Routing, clocks, exceptions and constrained passed too. Setup slack +0.213, +1.812 and +2.275 ns and hold slack +0.274, +0.170 and +0.092 ns at slow, typical and fast (1.0 in ``release-1``: +0.530, +1.813, +2.277 and +0.239, +0.145, +0.087); workload power 139.9 mW (1.0: 140.6 mW). The whole sign-off of this layout is the release run's (``release-3``).

Project checks on the last layout (``make eco-checks``, runs ``eco-checks4`` to ``eco-checks6``): ``scan-shift-final`` (17 chains, 20,441 flops), ``check-route``, ``reset-x-final``, ``check-clock-tree``, ``check-outline`` (on the kept floorplan), ``check-layer-rc`` and ``equiv-routed`` passed. ``equiv-routed`` proves the routed netlist equal to the patched RTL; with the synthesis stages of 1.0 and of the patched RTL both as hints it had run out of its 3,600 s (542 points open), and with 1.0's alone, whose synthesis the layout keeps but for the copied cones, it ended EQUIVALENT. ``check-slack-correlation`` failed: 194 of 200 endpoints within 0.3 ns, largest -0.482 ns. The six are the ECO's lead paths (``lead_small``, ``g_lead4.late_all``, ``late_a``), which run from the banks' output registers over 1.0's long wires into the new read decision. On such a wire, ``g_bank[3].u_bank.rd_data[36]`` (650 um), global routing's estimate gives 0.195 pF and extraction 0.160 pF, in 1.0's layout as in the ECO's; in 1.0 these wires ended on paths with slack to spare. The estimate's wire values belong to the released flow, which the ECO keeps, so the check stays open in ``signoff/pending``.

Stall runs and stress tiles
---------------------------

The testbench patch (``eco/eco1/tb.patch``) plans every tile with the specification's pick limit, lets one run make several tests in turn (``+test=a,b``), and adds ``stall_reserve`` (R25), ``stall_backlog`` (R26) and ``stress``. Each stall run fails on 1.0 and passes on 1.1 at 4 and at 8 lanes (the team's simulator; Verilator at 4 lanes for 1.1). ``stress`` makes four seeds of fail-dense tiles, with clusters and line segments across group and pass boundaries and dense groups 62 and 63, the last seed with ``rec_ready`` high 85% of the time. It measures each group's first-record latency from the read that completes its window, checks it against the limit of 10 where ``rec_ready`` stayed high, and passes on both releases:

====== =============================== =============================== =============================== ===============================
Seed    4 lanes, 1.0                    4 lanes, 1.1                    8 lanes, 1.0                    8 lanes, 1.1
====== =============================== =============================== =============================== ===============================
1       latency 10, 1,468 scan cycles   latency 8, 1,505                latency 10, 1,088               latency 8, 1,182
2       10, 1,459                       8, 1,509                        10, 1,115                       8, 1,202
3       10, 1,478                       8, 1,507                        10, 1,109                       8, 1,193
4       10, 1,970                       8, 1,969                        10, 1,662                       8, 1,735
====== =============================== =============================== =============================== ===============================

The team's simulator draws these tiles; Verilator's random generator draws other tiles from the same seeds. In the sign-off's bench, which runs in Verilator, 1.1 at 4 lanes recorded a worst latency of 8 and 1,510, 1,478, 1,444 and 1,912 scan cycles for seeds 1 to 4 (run ``so-eco-rec7``; an earlier Verilator run, written here before, gave 1,520, 1,506, 1,440 and 1,860, and the difference was not looked into). 1.0's bench has no stress run, so 1.0's figures are from the simulator only.

At 8 lanes (``make eco-lanes8``) the five stall runs pass on 1.1 and the throughput tile takes 584 scan cycles against 520 (R27): the read that completes a group without fails is decided before that group's count is out, so it waits a cycle behind a group of two fails. 584 x 8 = 4,672 is above the scan goal of 4,300, so ``workload`` is a listed miss at 8 lanes. The release is built at 4 lanes, where the throughput tile takes 1,040 cycles as in 1.0.

Not done or weak
----------------

- The ``stress`` run watches bank 0's macro pins inside the design to see when reads are issued, since no port shows them.
- The testbench's plan at 8 lanes holds the same one-cycle wait as the engine, so only the throughput tile's scan cycles show R27.
- ``make eco-equiv-rtl`` runs at 4 lanes only; the 8-lane comparison was made once by hand. Its sequencer list rests on the checker's diagnosis of 63 points, not on a certificate.
- The list of changed points ends where the equivalence checker finds no further difference in 300 s. That it is whole rests on the layout's checks: the sign-off's ``rtl`` (proof with 2,414 of 65,030 points on random cycles) and the project's ``equiv-routed`` (EQUIVALENT).
- The patched RTL's own resynthesis is not proved equal to the layout; the ECO netlist, which the layout implements, is.
- The copied cones are larger than the change: the patched synthesis restructured logic that the layout already has, and only matches that the solver showed equal were taken.
