power-1
=======

Where the workload power of release 1.2 goes, as the starting point of release 2.0's power plan. We ran the sign-off's power group alone on 1.2's ECO layout (final DEF a8adf3951fa2, the layout of ``release-5``, rebuilt in the working tree at commit 2ac35cd): ``signoff run signoff/fbc_eco1.toml --only power --out build/so-eco-pwr -j 4`` (run ``so-eco-pwr``, 13 minutes). It gave 139.93 mW at the typical corner, the same as ``release-5``. The sign-off simulates the bench's workload run on the final netlist without cell delays, so glitch power is left out.

``flow/power_breakdown.py`` reads that run's ``power/instances.tsv`` and ``activity/activity.tcl``, the typical SPEF of its extraction and the layout's netlist. It traces the clock network from ``clk`` and ``reg_clk`` through buffers, inverters and clock gates, splits the switching of each leaf net into wire and register clock pin capacitance (2.94 fF a pin, the typical Liberty's), and gives each leaf cell's power to the unit of most of its registers. Combinational cells have lost their unit names in the flat netlist and are counted together.

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal mW
     - Switching mW
     - Leakage mW
     - Total mW
     - Share
   * - clock tree
     - 3,489
     - 24.25
     - 20.79
     - 0.003
     - 45.05
     - 32.2%
   * - sequential
     - 20,441
     - 74.52
     - 0.27
     - 0.014
     - 74.81
     - 53.5%
   * - combinational
     - 322,280
     - 1.04
     - 2.92
     - 0.017
     - 3.99
     - 2.8%
   * - macros
     - 14
     - 16.09
     - 0.00
     - 0.004
     - 16.09
     - 11.5%

The clock tree's 45.05 mW are 16.89 mW in 866 upper-level cells and their nets (root, trunk, H-trees, 213 balance delay cells) and 28.11 mW in 2,613 leaf cells (16.46 internal, 11.65 switching). Of the leaf nets' switching, 4.18 mW charge wire and 7.48 mW the registers' clock pins. The ten clock gates take 0.04 mW.

Nearly all of the sequential power is the internal power of the flops' clock pins: their outputs switch for 0.27 mW in all. A flop on the free-running clock takes about 5.3 uW whatever its data does, and one behind the scan clock gate, which is open in 46.7% of the workload's cycles, about 2.6 uW. With its share of the leaf level, a free-running flop costs about 7.4 uW. Leakage is 0.04 mW, and combinational logic under 3% of the total, so resizing cells off the critical paths could save little.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flops mW
     - Leaf clock mW
     - Macros mW
     - Flop and leaf, uW a flop
   * - record
     - 4,899
     - 25.96
     - 10.20
     - \-
     - 7.38
   * - lanes (4)
     - 9,696
     - 25.23
     - 9.50
     - \-
     - 3.58
   * - banks (8)
     - 520
     - 0.50
     - 0.16
     - 11.06
     - 1.27
   * - count tables
     - 1,348
     - 7.39
     - 2.90
     - 0.99
     - 7.63
   * - window
     - 1,978
     - 5.27
     - 1.72
     - 4.04
     - 3.54
   * - capture
     - 673
     - 3.69
     - 1.38
     - \-
     - 7.54
   * - register file
     - 610
     - 3.36
     - 1.26
     - \-
     - 7.57
   * - scan sequencer
     - 407
     - 2.18
     - 0.53
     - \-
     - 6.65
   * - fail input
     - 157
     - 0.83
     - 0.34
     - \-
     - 7.40
   * - others (register port, descramblers, reset synchronizers)
     - 153
     - 0.41
     - 0.13
     - \-
     - \-

The upper levels of the tree (16.89 mW) and combinational logic (3.99 mW) are not split by unit.

Register groups
---------------

The share of cycles in which a group loads a new value lies between the toggle rate of its busiest bit and the sum over its bits; for every large group the busiest bit changes in under 2% of cycles. Clock edges are the share of cycles in which the group's clock pins see an edge.

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Clock edges a cycle
     - Q toggles a cycle, mean
     - Busiest bit
   * - ``u_record.buffer_class``
     - 3,216
     - 1.000
     - 0.0006
     - 0.0051
   * - ``u_record.buffer_fail``
     - 1,072
     - 1.000
     - 0.0011
     - 0.0060
   * - lane sums (``sum8_q``, ``sum5_q``, ``sum3_q``)
     - 5,360
     - 0.467
     - 0.0037
     - 0.0164
   * - lane counts (``count8_q``, ``count5_q``, ``count3_q``)
     - 3,752
     - 0.467
     - 0.0076
     - 0.0477
   * - ``u_window`` rows (``cur_rows``, ``next_rows``, ``lane_rows``, ``last_lane_rows``)
     - 1,846
     - 0.467
     - 0.0015
     - 0.0040
   * - ``u_count.row_flags``, ``col_flags``
     - 1,024
     - 1.000
     - 0.0000
     - 0.0001
   * - ``u_capture.bank_mask``
     - 512
     - 1.000
     - 0.0015
     - 0.0043
   * - bank read data ``rd_data``
     - 512
     - 0.155
     - 0.0015
     - 0.0040
   * - ``u_regs`` configuration (``cfg_*``)
     - 569
     - 1.000
     - 0.0000
     - 0.0000
   * - ``u_record`` class counters, FIFO, tags, counts left
     - 432
     - 1.000
     - 0.0040 to 0.0187
     - 0.3424
   * - ``u_fail_in`` skid and head beats
     - 150
     - 1.000
     - 0.0323
     - 0.1188

SRAM accesses
-------------

From the share of cycles in which each port's enables are high (the enables are active high).

.. list-table::
   :header-rows: 1

   * - Macros
     - Port
     - Reads a cycle
     - Writes a cycle
     - Power mW, each
   * - banks, 1P 512x64 (8)
     - A
     - 0.155
     - 0.230 (clear and capture)
     - 1.34 to 1.50
   * - edge buffer, 2P 256x32 (2)
     - A (read)
     - 0.413, enabled through the whole scan
     - \-
     - 2.02
   * - edge buffer
     - B (write)
     - \-
     - 0.133
     -
   * - count tables, 2P 256x16 (4)
     - A (read)
     - 0.17 to 0.20
     - 0.048 (clear)
     - 0.22 to 0.28
   * - count tables
     - B (write)
     - \-
     - 0.22 to 0.24
     -

The edge buffer's read port is enabled in every cycle of the scan, while its word is used once a read slot, every second cycle at 4 lanes.

What follows
------------

The power goes with the clock: 120 of the 140 mW are the tree and the flops' clock pins, and most large register groups hold their value in nearly every cycle. The plan of release 2.0 in the specification (section "Release 2.0", power plan) gates those groups and takes the edge buffer's reads to the cycles whose data is used. Not looked at here: glitch power, which the sign-off leaves out, and the power at the slow and fast corners.
