route-4
=======

One balance group per clock gate, made by ``make BUILD=build/fbc2 THREADS=8 gds`` on the flow of ``route-3`` with the changes below (committed with ``route-5``).

Cause and fix
-------------

The gates of one 400 um square shared a driver, and the balance delay cells sat behind that driver, so every gate tree of a square got the same delay. The bank output gates, whose registers launch the worst paths, arrived 0.2 ns after the median group. Each clock gate now has a cell of its own on its square's net and is balanced as a group of its own. The ECO also runs the design repair before the timing repair, and repairs setup with a margin of 0.10 ns, since the repair's estimates of routed nets missed the extraction by 0.07 ns in ``route-3``.

Results
-------

=============================== ============= ============= ============
Figure                          ``route-3``   ``route-4``   Note
=============================== ============= ============= ============
setup WNS, clock tree stage     +0.026        +0.241        estimate
setup WNS, global route         \-0.201       \-0.022       estimate
setup WNS, routed, before ECO   \-0.334       \-0.345       extracted
setup WNS, finish, slow         \-0.311       \-0.233       extracted
hold WNS, finish, fast          +0.085        +0.057        extracted
clk register arrival, latest    3.001         3.159         limit 3.0
=============================== ============= ============= ============

The ECO's report said that it took 30 delay cells out of late groups, yet the latest groups kept all their cells. The resizer refused each removal (``RSZ-0097``, "cannot be removed because it is not a buffer, functions as a feedthrough port buffer, or is constrained") and the count did not tell. The flow now takes a delay cell out itself, by moving its loads to its input net. A trial of that ECO on this routed database gave setup WNS \-0.100 ns at one endpoint, hold +0.090 ns and a latest register arrival of 2.985 ns. The remaining path ends at a bank's address pin behind a ``buf_2`` over its capacitance limit (0.67 pF against 0.60 pF), which the design repair did not change on the routed net.
