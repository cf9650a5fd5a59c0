Bench: repeatability and run time
=================================

Release 1.2's bench is also the bench of release 2.0, and 2.0's workload power comes from the activity of its ``workload`` run, so every figure of it must come out the same on each run. Run record eco-1 gave two sets of Verilator scan cycles for the stress tiles of 1.1 at 4 lanes from the same seeds: 1,520, 1,506, 1,440 and 1,860 in an earlier run, and 1,510, 1,478, 1,444 and 1,912 in ``so-eco-rec7``. The difference had not been looked into.

The bench repeats. Every line and figure of all twelve entries came out the same in two sign-off runs and in two runs of the project's own target. The two sets of eco-1 come from two versions of the ``stress`` run, and the first set is reproduced exactly by the version that ``tb_stress.patch`` replaced.

Runs
----

Every run used the RTL and bench of 1.2 as ``make eco-src`` writes them to ``build/fbc_eco1/src`` (``eco/eco1/rtl.patch``, ``tb.patch`` and ``tb_stress.patch`` on the released sources). The patches, the testbench and the model are unchanged since 823e883. The checkout was at 2ac35cd to d1fcd1e, which change none of them.

- ``so-rep1`` and ``so-rep2``: the sign-off's bench, ``signoff run signoff/fbc_eco1.toml --only bench --out build/so-rep1 -j 4``, and the same into ``build/so-rep2``. Both passed 16 of 16 items.
- ``bench-make1`` and ``bench-make2``: ``make eco-bench-verilator`` twice, the second run on the simulator built by the first. Every entry passed both times. Logs are kept in ``build/so-rep5``.
- ``so-rep3``: a scratch bench in ``build/so-rep3`` made from ``rtl.patch`` and ``tb.patch`` alone, which is 1.1's first ``stress`` run (it watched bank 0's macro pins). It was built with the Verilator options of ``make eco-bench-verilator`` and given the entry ``stall_rule,stall_reserve,stall_backlog,stress,stall_estimate`` twice, once more with ``+verilator+seed+1``, and ``+test=stress`` alone.
- ``so-rep4``: the same stall entry of the current bench, twice in the team's simulator at four threads.

The executable of ``so-rep1`` was also run with ``+test=stress`` alone, with three values of ``+verilator+seed``, and on the stall entry with ``+verilator+seed+5`` and with ``+verilator+rand+reset+2``.

Comparison
----------

We compared each entry's log line by line between the runs, with only Verilator's closing report of wall time, CPU time, speed and memory masked.

- ``so-rep1`` and ``so-rep2`` agree on all 291 lines of the twelve logs. That includes the sign-off's own lines on the clock periods and the reset, and the time of ``$finish``. The two builds gave the same executable (sha256 9d05e8677444).
- ``bench-make1`` and ``bench-make2`` agree line for line. Against the sign-off's logs they lack only the sign-off's own lines. The project's build takes the kit's SRAM models and neither ``--x-initial unique`` nor ``+verilator+seed+1``, so the models, the options and the seed move no figure.
- Given other seeds or a random start of its registers, the sign-off's executable prints the same stall entry figures.
- The team's simulator repeats its own tiles: 1,505, 1,509, 1,507 and 1,969 scan cycles on both runs, the 4-lane 1.1 column of eco-1's stress table.

============================= ============ ============ ============ ============ ============= ===============
Figure                        so-rep1      so-rep2      bench-make1  bench-make2  so-rep3       so-rep4
============================= ============ ============ ============ ============ ============= ===============
lanes                         4            4            4            4            \-            \-
tile_scan_cycles              1,040        1,040        1,040        1,040        \-            \-
capture_rate                  2.000        2.000        2.000        2.000        \-            \-
record_latency (each run)     8            8            8            8            8             8
record_gap (each run)         1            1            1            1            1             1
stress_worst_latency_1 to _4  8, 8, 8, 8   8, 8, 8, 8   8, 8, 8, 8   8, 8, 8, 8   8, 8, 8, 8    8, 8, 8, 8
stress_scan_cycles_1          1,510        1,510        1,510        1,510        1,520         1,505
stress_scan_cycles_2          1,478        1,478        1,478        1,478        1,506         1,509
stress_scan_cycles_3          1,444        1,444        1,444        1,444        1,440         1,507
stress_scan_cycles_4          1,912        1,912        1,912        1,912        1,860         1,969
============================= ============ ============ ============ ============ ============= ===============

Cause of the two sets
---------------------

``so-rep3`` gives 1,520, 1,506, 1,440 and 1,860 on both runs and with the seed given, which is eco-1's first set. That set was therefore measured on the bench without ``tb_stress.patch``. The patch came in with the same commit (823e883) that wrote those figures, and it replaced the stress run with one judged at the ports.

Both versions reseed with the tile's seed (``$urandom(seed)``), and Verilator keeps one random generator for every process. The first version writes ``LATENCY_MAX`` between the reseed and the tile. During that write, the driver of the idle fail lanes draws six values every core cycle and the register driver draws its bus values, so the tile depends on where the run stands. Run alone, that version drew other tiles again (1,482, 1,541, 1,440 and 1,937). The current version draws the tile straight after the reseed, so seeds 1 to 3 give 1,510, 1,478 and 1,444 in the entry and alone.

Seed 4 still depends on the runs ahead of it in its entry (1,912 in the design file's entry, 1,931 for ``stress`` alone). Its ``rec_ready`` pattern is drawn from the same generator, during the scan. The figure repeats for the entry as the design file lists it.

Run time
--------

The sign-off runs four entries side by side, on a machine shared with other jobs. The make target runs them one after the other. The times are Verilator's wall time of each entry.

============================================================== ========= ======== ======== =========== ===========
Entry                                                          $finish   so-rep1  so-rep2  bench-make1 bench-make2
============================================================== ========= ======== ======== =========== ===========
workload                                                       105 us    1.57 s   1.31 s   1.06 s      1.09 s
dense                                                          296 us    3.74     3.12     2.83        3.29
conflicts                                                      312 us    3.76     2.93     2.98        3.01
edges,drops,ack_rdata                                          191 us    2.06     2.24     1.80        2.19
backpressure,back_to_back                                      249 us    3.10     2.94     2.93        2.45
regs                                                           252 us    2.47     2.77     2.28        2.70
resets,ack_reset                                               295 us    2.85     3.28     2.93        2.78
ack_sweep,half_latency                                         259 us    3.45     2.99     2.54        2.49
regrst_sweep                                                   382 us    4.42     3.26     3.76        3.71
eoc,eoc_start                                                  970 us    10.41    8.81     10.75       10.21
masks                                                          413 us    3.59     3.43     4.00        4.37
stall_rule,stall_reserve,stall_backlog,stress,stall_estimate   477 us    5.97     4.34     4.52        5.01
all twelve                                                               47.4 s   41.4 s   42.4 s      43.3 s
============================================================== ========= ======== ======== =========== ===========

The sign-off asks for 40 s in all, and every run is above it. Its note read "the runs took 47 s in all" and "41 s in all", with "over 40 s makes gatesim and mutants slow". The same executable took 41.4 s and 47.4 s, with the same simulated work, so the spread of about 15% comes from the machine's load. ``eoc,eoc_start`` takes 8.8 to 10.8 s of it. The whole bench check took 310 s and 302 s, of which the C++ build of the bench took about 270 s.

Not run or weak
---------------

- The bench time stays above the sign-off's 40 s, as the README's open list already says. Nothing here changes it.
- The repeat was run on one machine, with other jobs beside it, and not on another machine or image.
- ``make eco-bench-sim`` was not run. Only the stall entry was run in the team's simulator, twice, at one thread count.
- Seed 4's scan cycles hold for the entries as the design file lists them. Moving ``stress`` to another entry, or running it alone, changes that figure.
- Gate-level runs, coverage and mutants were not run.
