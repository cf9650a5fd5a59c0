lp-corr-1
=========

Release 2.0's layout f318bdfd7409 missed the slack correlation target: 190 of the 200 worst extracted setup endpoints had an estimate from global routing within 0.3 ns, and lane 0's row-0 sums were off by up to +0.777 ns. This record covers the cause, four layouts at the slow corner, and the flow change that met the target (commit 50d7c94, final DEF c1dc4bcfc223).

Cause
-----

The check times both sides on the finished netlist, so only the wires differ. On lane 0's worst path a ``sg13g2_nand3_1`` drove 517 um of Metal5 and Metal3 (routed as the global route laid it), with a 1.44 ns edge on the estimate and 1.99 ns on the extraction::

    estimate   0.105 pF  1.443 ns  1.452 ns  _153034_/Y (sg13g2_nand3_1)
    extracted  0.147 pF  1.991 ns  1.923 ns  _153034_/Y (sg13g2_nand3_1)

We compared every net's capacitance between the estimate, written from the finished database's global routes, and the extraction. In all the extraction read 4% more. Net by net, on nets over 20 um, the ratio spread from about 0.9 to 1.25 (10th to 90th percentile) at every length and on every layer, and single nets were 40% apart. A scale of the estimate cannot take out a spread of that kind. What turns it into tenths of a ns is a small driver with a slow edge, and the library lets an edge reach 2.5 ns at slow.

The first new layout showed a second kind of miss. ``rec_data[55]``'s register stood at x = 575 um, 2.4 mm from its port on the east edge, behind five ``inv_2`` and ``buf_2`` repeaters of about 500 um each. The estimate read those nets 8 to 40% heavy, and the output budget of 4.3 ns put that path among the worst. Eighteen of the record's output registers (bits 43 to 60) stood in the west, and most of them stood there in 1.0's layout too.

We also tried to tell whether the global router's layer adjustments caused the second miss. The finished layout was routed globally again with lighter adjustments (Metal2 0.45 and Metal3 0.3, then 0.2 and 0.15). ``rec_data[55]`` stayed 0.39 to 0.48 ns off, so the adjustments stay as they are.

Fix
---

- The place, tree, routing and timing ECO stages hold every pin to a slew of 0.6 ns at slow (``fbc(signal_slew)`` in 2.0's settings), besides the library's limits. The repairs then give long nets a larger driver or a buffer.
- Placement puts the 99 registers that drive output ports just inside the core in front of their ports and holds them there. The macro output registers were already placed this way.

Layouts
-------

All four were made by the layout flow at 8 threads, except the third, at 4.

==================================== ============ ============ =========== =================================================
Flow                                 Within 0.3   Largest      Mean size   Other
==================================== ============ ============ =========== =================================================
f318bdfd7409 (release-7)             190 of 200   +0.777 ns    0.068 ns
slew 0.75 ns                         199 of 200   -0.399 ns    0.028 ns    Metal2 spacing at bank 1's BIST_WEN and BIST_REN
                                                                           pins, a loop, 273 antenna misses left (check-route FAIL)
slew 0.75 ns, port registers         198 of 200   -0.557 ns    0.022 ns    ``pick_class_q[1]``
slew 0.6 ns, 4 threads               200 of 200   -0.299 ns    0.063 ns    two Metal2 spacing faults at bank 1 left
slew 0.6 ns, port registers          200 of 200   -0.183 ns    0.019 ns    c1dc4bcfc223, router clean after the pin edit
==================================== ============ ============ =========== =================================================

The last row was made twice, in ``build/fbc_lp`` and in a second build folder, and its final DEF was the same bit for bit. On that layout the routing stage's estimate, before the timing ECO, also had 200 of 200 within 0.3 ns (largest -0.178 ns). The timing ECO's extraction gave a setup slack of +0.180 ns and a hold slack of +0.110 ns. ``check-route``, ``equiv``, ``equiv-routed``, ``check-clock-tree`` (skew 0.489 ns, insertion 2.700 ns), ``check-outline`` and ``check-layer-rc`` passed.

The router still leaves the jog at bank 3's ``A_DOUT[62]`` (``_000180_``, NS Metal) on this layout, and the pin edit of the timing ECO rebuilds it as before.

Not done: the slew limit was not tried without the port registers at 8 threads, and no other slew value was tried.
