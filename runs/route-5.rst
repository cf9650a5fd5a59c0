route-5
=======

The ECO's own removal of delay cells, upsizing of drivers over their limits and a second repair pass, made by ``make BUILD=build/fbc2 THREADS=8 gds`` on commit 1704f63 (the clock tree stage onward; synthesis, floorplan and placement as in ``route-3``).

Cause and fix
-------------

In ``route-4`` the resizer refused to remove delay cells from clock nets, so the latest groups kept their delay, and a ``buf_2`` on a bank address net stayed over its capacitance limit because the repair's estimate of the routed net fell short. The ECO now moves the loads of a delay cell to its input net and deletes the cell, upsizes every driver that the extraction finds over its capacitance or slew limit (by two sizes where the library has them), and repairs once more on a fresh extraction when the first pass leaves a miss.

Results
-------

=============================== ============= ============= ============
Figure                          ``route-4``   ``route-5``   Note
=============================== ============= ============= ============
setup WNS, routed, before ECO   \-0.345       \-0.345       extracted
setup WNS, after the clock pass \-            \-0.096       extracted
setup WNS, after repair pass 1  \-            \-0.100       extracted
setup WNS, finish, slow         \-0.233       +0.104        extracted
hold WNS, finish, fast          +0.057        +0.090        extracted
clk register arrival, latest    3.159         2.985         limit 3.0
clk register arrival, mean      \-            2.807
SRAM clock pins, mean           \-            2.534         0.273 ahead
router DRC, antennas            0, 0          0, 0
=============================== ============= ============= ============

The clock pass added 34 delay cells and took 21 out, around a median group arrival of 2.797 ns. The second repair pass upsized the one driver over its limit and routed 182 nets again. The flow's electrical report of the finish stage is empty. These are the flow's own figures; the sign-off's are in the README with the run that made them.
