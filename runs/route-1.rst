route-1
=======

The first full-size run through the hand-built clock tree, routing, the ECO stage and the GDS merge, made by ``make THREADS=8 gds`` from an empty build folder on commit 5a104b7. Synthesis to GDS took about five minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS ns
     - Hold WNS ns
   * - placement
     - placement, ideal clocks
     - +0.467
     - \-
   * - clock tree
     - placement, propagated clocks
     - +0.169
     - +0.100
   * - global route
     - global route
     - \-0.054
     - +0.100
   * - routed, before the ECO
     - extracted
     - \-0.075
     - \-0.020
   * - finish
     - extracted
     - \-0.015 (TNS \-0.015)
     - +0.078

The detailed router ended with no violation, and the antenna check found none. The clock arrival report of the finish stage gives, for ``clk``::

    sinks                  count earliest     mean   latest
    clk/register           20363    2.475    2.766    2.986
    clk/gate                  10    0.813    1.936    2.122
    clk/macro                 20    2.494    2.552    2.608

Misses
------

- One setup endpoint misses by 15 ps after the ECO. The path was not read in this run. In the runs before it, the worst path ran from a bank's read data, behind the bank's clock gate, through about 30 levels to the sequencer's registered stall count.
- The flow's fanout report lists eleven clock cells over the Liberty fanout limit of 8. The delay cells that even out the groups drive every root cell of the tree below them (up to 15), the buffer on the free side drives four branches and six clock-gate drivers (10), and four H-tree leaves drive 9 root cells. A trial that set the fanout limit on the design and spaced the tree's cells 200 um apart raised the mean register arrival at the clock-tree stage from 2.766 to 3.030 ns (latest 3.160, over the 3.0 ns limit), so it was not kept. Splitting those nets by hand, ahead of the balancing, is the next step.
- The whole sign-off and the project's layout scripts were not run on this layout.
