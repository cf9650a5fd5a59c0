route-3
=======

Hand-built local trees below the H-tree leaves and a two-pass ECO, made by ``make THREADS=8 gds`` on commit 2e73ae1. The first whole sign-off run, ``so-full1``, was made on this layout.

Cause and fix
-------------

Below each H-tree leaf the tree builder took four or five levels of cells that branched in twos. The flow now builds these trees by hand, as it already did behind the small clock gates: leaf cells drive patches of at most 8 registers, and upper cells drive at most 8 leaf cells, which gives two or three levels. The tree builder serves ``reg_clk`` alone. The ECO now evens out the clock groups and routes them first, extracts again, and only then repairs timing.

Results
-------

=============================== ============= ============= ============
Figure                          ``route-2``   ``route-3``   Note
=============================== ============= ============= ============
latest group, tree stage        3.151         3.043         estimate
setup WNS, clock tree stage     +0.003        +0.026        estimate
setup WNS, routed, before ECO   \-0.072       \-0.334       extracted
setup WNS, finish, slow         \-0.115       \-0.311       extracted
hold WNS, finish, fast          +0.064        +0.085        extracted
clk register arrival, latest    3.095         3.001         limit 3.0
clk register arrival, mean      2.895         2.833
=============================== ============= ============= ============

The worst path is the one of ``route-2``, 0.31 ns short. A second path, from ``scan_in[0]`` to the first flop of chain 0, had a 2.79 ns slew behind a ``buf_2`` that drives a long wire, which the ECO's timing repair did not see.

The sign-off's timing and power checks could not read the parasitics file that its own extraction wrote (``STA-1670``, syntax error). The line holds a clock net named after a bank's clock gate, with the escapes of the bus brackets that the database keeps (``clk_gate_g_bank\_0\__u_bank_...``). The flow now drops the escapes with the brackets when it names these cells.
