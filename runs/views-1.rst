views-1
=======

The hand-off views of layout ``route-5``, written by ``make views`` and read back by ``make check-views`` and ``make check-views-bad`` on commit 952b68e, at two threads, in a build folder of their own that held copies of ``route-5``'s technology set-up, finished database, DEF, GDS, netlist and slow and fast SPEF. ``route-5``'s finish stage wrote no typical SPEF, so ``typ.spef`` was extracted here from the same database with the kit's pattern rules at nominal, as the finish stage will extract every corner. The slow and fast SPEF are ``route-5``'s own, from the kit's maximum and minimum rules. The sign-off report read is that of ``so-full2``.

Cause and fix
-------------

The first read-back of the SDC views failed: on the netlist and SPEF every port's slack under the written SDC differed from its slack under the project's constraints, by up to 0.070 ns (``scan_out[12]``), at 494 of 496 port checks in ``func``. The views session had read the constraints before the parasitics, so the register that stands for the mean clock arrival was chosen on an unextracted tree (``u_window.cur_rows[405]``), while a session with the SPEF loaded first chooses another. The views session now reads the SPEF first, and the written SDC names ``g_lane[0].u_lane.g_row[0].g_own.g_position[59].sum8_q[2]$_DFF_PN0_/CLK``.

The first model comparison also showed what the models hold. Against the block without derates the input checks were 0.22 to 0.27 ns off and the output arcs matched; against the block with its 5% derates the checks matched and the outputs were 0.25 ns off. The models' checks therefore carry the OCV derate and their delay arcs do not. With the same derates applied at the top as cell and net delay derates, every port matches, so ``check-views-liberty`` times both sides that way.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - abstract outline
     - 3,003.840 x 2,154.600 um, equal to the die
     - pass
   * - abstract pins
     - 266 signal pins, equal to the layout's ports in layer and place
     - pass
   * - pins against netlist, Liberty
     - 266 ports in each, no difference
     - pass
   * - pin edges and layers
     - west 79 and east 66 on Metal3, south 85 and north 36 on Metal2
     - pass
   * - supply pins
     - 51 VDD and 52 VSS straps on TopMetal1, as in the layout
     - pass
   * - obstructions
     - 14 macros covered on Metal1 to Metal4, 103 straps on TopMetal1
     - pass
   * - chip layers
     - 0 shapes on TopVia2 or TopMetal2
     - pass
   * - Liberty, slow
     - 496 port checks, largest difference -0.0057 ns (``scan_out[3]``)
     - pass
   * - Liberty, typical
     - 496 port checks, largest difference -0.0017 ns (``scan_out[7]``)
     - pass
   * - Liberty, fast
     - 496 port checks, largest difference -0.0016 ns (``rec_data[56]``)
     - pass
   * - SPEF, each corner
     - 153 drivers without parasitics, every one on a net without load
     - pass
   * - SDC, ``func``
     - 496 port checks, largest difference 0.0000 ns
     - pass
   * - SDC, ``shift``
     - 498 port checks, largest difference 0.0000 ns
     - pass
   * - GDS
     - sha256 8f55327e1beb925f, as in ``so-full2``, DRC and LVS passed
     - pass
   * - netlist
     - equal to the RTL (the equivalence checker's exit 0), 22 minutes at two threads
     - pass

The Liberty tolerance is 0.010 ns and the SDC tolerance 0.001 ns. 32 port checks have no path on either side: ``test_mode`` and ``scan_en`` under case analysis, the 13 unread ``reg_wdata`` bits, and hold at the two reset inputs, which is a false path in ``func``. The drivers without parasitics are the unused B-port outputs of the 2P macros and 17 cells with no load. ``make views`` took 71 seconds for its four sessions. Writing the models, the place-and-route tool warned that path exceptions with ``-through`` or ``-to`` are left out of them; the warning is kept among the tools' log excerpts.

Each broken case failed as it must, and each named every rule that it breaks: the LEF case (outline a micron short, ``fail_eoc`` gone, ``rec_valid`` moved inside, ``scan_en`` on Metal4, one VDD strap lost, no Metal4 or TopMetal1 obstruction, one TopMetal2 shape) failed all eleven rules of the abstract; the Liberty case (``rec_valid`` 5% slower, 0.05 ns more setup at ``fail_eoc``) failed at exactly those three port checks; the SDC case (``fail_eoc``'s input delays removed, ``rec_ready``'s budget raised to 5.3 ns) failed at those ports; the GDS case (one byte changed) failed on the digest; and the netlist with one NAND2 turned into a NOR2 ended NOT-EQUIVALENT (exit 1) in 4 minutes 46 seconds.

Not checked
-----------

- The views are of ``route-5``, not of the final layout, whose flow extracts every corner from the pattern rules with scaled capacitance. Every figure here must be taken again from the final run.
- The typical SPEF and the typical model come from an extraction made for this run, with other rules than the slow and fast ones, so the three corners are not of one extraction.
- The GDS check compares digests with the sign-off report. DRC and LVS were not run on the view itself, and the sign-off's DRC ran its main deck alone.
- No model is written for scan shift, and the shift SDC was compared on the netlist only.
- The abstract was read into a session of the flow's place-and-route tool, not placed or routed at a top. Its antenna values were not judged.
- No scan order file is written; the order is only in the netlist.
- The netlist view's proof took 22 minutes against the 45 seconds recorded for ``equiv-routed`` on a netlist of the same layout; the cause was not looked into.
