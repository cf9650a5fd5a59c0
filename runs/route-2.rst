route-2
=======

The first run on the RTL with the changes of review rows R15 to R19 and a tree that keeps every clock cell within the Liberty fanout limit, made by ``make THREADS=8 gds`` on commit 50ac9ce with the constraints' reset change in place.

Cause and fix
-------------

In ``route-1`` eleven clock cells drove more than 8 loads. The tree builder hung up to 15 cells on the net that it starts from, and the free side's first buffer drove four branches and six clock-gate drivers. After the tree builder, each hand-built net with more than 8 loads now gets copies of its driver, each placed beside a run of at most 8 loads. A copy adds no level, so the balance is kept.

The flow's own mode now gives the reset ports an early arrival at the clocks, so that repair sees the hold that shift times from ``rst_n`` into the reset synchronizers.

Results
-------

=============================== ============= ============= ============
Figure                          ``route-1``   ``route-2``   Note
=============================== ============= ============= ============
setup WNS, finish, slow         \-0.015       \-0.115       extracted
hold WNS, finish, fast          +0.078        +0.064        extracted
clk register arrival, latest    2.986         3.095         limit 3.0
clk register arrival, mean      2.766         2.895
clock cells over fanout 8       11            0             flow report
=============================== ============= ============= ============

Thirteen nets were split. The worst path runs from a bank's read data, whose clock gate tree arrives at 3.04 ns, to the sequencer's lead register, whose clock arrives 0.6 ns earlier::

    Startpoint: g_bank[3].u_bank.rd_data[10]$_DFF_PN0_
    Endpoint: u_scan_ctrl.g_lead4.late_all[6]$_DFFE_PN0P_
       3.04    3.04   clock network delay (propagated)
       2.40   10.25   clock network delay (propagated)
      -0.12   slack (VIOLATED)

The later groups came from the tree builder, which branched in twos below each H-tree leaf (four or five levels, 0.63 ns from the leaf cell to the registers). The whole sign-off was not run on this layout.
