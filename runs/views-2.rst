views-2
=======

The hand-off views of the release run ``release-1``, written by ``make views`` and read back by ``make check-views`` in the run's own build folder, a clean checkout of commit e8e8eb4. Its layout is ``s5e`` made again: the final DEF has the same sha256 (99b63adbaefbf4e7) as the one that ``so-rec5`` read. ``make views`` took 58 seconds for its four sessions at four threads. The checks' sessions ran at two threads, and the abstract, Liberty and SDC checks took 50 seconds. The sign-off report read is that of the release run's own whole sign-off.

The view targets and their checks are those of ``views-1``, unchanged. What changed is the flow under them (run record ``closure-1``). The finish stage now extracts once with the kit's pattern rules at nominal, the sign-off's rules, and writes the slow, typical and fast SPEF with the capacitance scaled by 1.12, 1.0 and 0.88, so the typical SPEF and model are no longer of an extraction made apart. The cell Liberty is read without its pin capacitance ranges, and signals also route on Metal1.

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
     - 14 macros covered on Metal1 to Metal4, 103 straps under 12 TopMetal1 obstructions
     - pass
   * - chip layers
     - 0 shapes on TopVia2 or TopMetal2
     - pass
   * - Liberty, slow
     - 496 port checks, largest difference -0.0026 ns (``scan_out[1]``)
     - pass
   * - Liberty, typical
     - 496 port checks, largest difference -0.0021 ns (``scan_out[1]``)
     - pass
   * - Liberty, fast
     - 496 port checks, largest difference -0.0018 ns (``reg_req``)
     - pass
   * - SPEF, each corner
     - 153 drivers without parasitics, every one on a net without load
     - pass
   * - SDC, ``func``
     - 288 input and 232 output delays as numbers, 496 port checks, largest difference 0.0000 ns
     - pass
   * - SDC, ``shift``
     - 292 input and 232 output delays as numbers, 498 port checks, largest difference 0.0000 ns
     - pass
   * - GDS
     - sha256 18cc6ed5ad8f7621, as in the sign-off report, whose DRC and LVS passed
     - pass
   * - netlist
     - equivalent to the RTL (exit 0), 3,737 compare points, 10 minutes at four threads
     - pass

The tolerances are those of ``views-1``: 0.010 ns for the Liberty and 0.001 ns for the SDC. The same 32 port checks (30 in ``shift``) have no path on either side. The written SDC now counts the ``clk`` budgets from ``u_record.buffer_class[2976]$_DFFE_PN0P_/CLK`` and the ``reg_clk`` budgets from ``u_regport.core_wdata[4]$_DFFE_PP_/CLK``, the registers nearest the mean arrival on this tree. Writing each model, the place-and-route tool again warned that path exceptions with ``-through`` or ``-to`` are left out.

The release tree is kept read-only, so ``check-views-gds`` was not run by make there. We ran its command and that of ``check-views-gds-bad`` by hand, reading the view and the release run's sign-off report and writing the reports elsewhere. The view passed, and the view with one byte changed failed on the digest alone, as it must.

Against ``views-1``
-------------------

.. list-table:: Figures of the views and the sign-off, ``route-5`` against ``release-1``
   :header-rows: 1

   * - Figure
     - ``views-1``, ``so-full2``
     - ``views-2``, ``release-1``
   * - ``clk`` insertion delay in the model, slow, ns
     - 2.065 to 2.692
     - 1.374 to 1.756
   * - the same, typical, ns
     - 0.914 to 1.330
     - 0.930 to 1.172
   * - the same, fast, ns
     - 0.911 to 1.213
     - 0.680 to 0.848
   * - ``reg_clk`` insertion delay in the model, slow, ns
     - 0.539 to 0.572
     - 0.370 to 0.391
   * - ``clk`` least period in the model, slow, ns
     - 7.739
     - 7.251
   * - sign-off mean ``clk`` arrival, slow, typical, fast, ns
     - 1.804, 1.239, 0.912
     - 1.743, 1.194, 0.878
   * - sign-off ``clk`` skew, ns
     - 0.396
     - 0.235
   * - workload power, mW
     - 141.0
     - 140.6
   * - static IR drop, VDD and VSS
     - 0.055%, 0.066%
     - 0.086%, 0.080%
   * - ``clk`` scan flops
     - 20,362
     - 20,363

The models' insertion delay fell at slow and fast and hardly moved at typical. ``route-5``'s slow and fast SPEF came from the kit's maximum and minimum rules, with about 2.7 times the capacitance of the pattern rules, while the typical SPEF of ``views-1`` was already extracted with the pattern rules. The sign-off's mean arrival now lies within 0.03 ns of the models' range at each corner, where on ``route-5`` it lay 0.26 ns below the slow model's earliest path. The IR drop rose by 0.031 points on VDD and 0.014 on VSS at a slightly lower power. We did not look into the cause.

Not checked
-----------

- The netlist proof holds ``scan_en`` at 0, leaves the ``scan_out`` ports out on both sides and compares the 14 SRAM macros at their pins only. The scan chains rest on the routed netlist's scan shift simulation (``make scan-shift-final``, which passed on ``release-1``).
- The broken cases of the abstract, Liberty, SDC and netlist checks were not run on these views. Their scripts are those that ``views-1`` saw fail on their broken views.
- The GDS check compares digests with the sign-off report. DRC and LVS were not run on the view itself, and the sign-off's DRC ran its main deck alone, without the kit's extra rules and without density, with the SRAM macros as black boxes.
- The release run's whole sign-off ended SIGNOFF FAIL on its record check alone: the figure ``timed_endpoints`` (124,012) has no row in ``runs/signoff.csv``. Every recorded figure matched, and the other 29 checks, DRC and LVS among them, passed.
- The SPEF and the models come from the flow's extraction, which reads more capacitance than the sign-off's with the same rules (``closure-1``). The typical SPEF holds 1,623.7 pF on its nets against the sign-off's wire capacitance of 1,577.8 pF, 2.9% more. The models were held to the block timed on the same SPEF, not to the sign-off's timing.
- No model is written for scan shift, and both SDC views were compared on the netlist at the slow corner only.
- The abstract was read into a session of the flow's place-and-route tool, not placed or routed at a top. Its antenna values were not judged.
- No scan order file is written; the order is only in the netlist.
