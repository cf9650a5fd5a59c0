signoff-1
=========

The whole sign-off runs on layouts route-3 and route-5, each ``signoff run signoff/fbc.toml`` at ``-j 6`` in the background.

so-full1, layout route-3
------------------------

Started on commit 2e6c8ac's layout ``route-3`` and stopped after 95 minutes, once ``so-full2`` was due. Passed: lock, design, size, structure, bench, crossings, antenna, equiv, placement, grid, coverage, gatesim (24 of 24), macros, routing, lvs (12 of 12), rtl and mutants. Timing, power and IR drop could not run, since the sign-off's timing could not read the parasitics file of its own extraction::

    ERROR slack        0 of 1 items passed, 515 s
            error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/slow_1p08V_125C.spef line 100325, syntax error

That line named a clock net of the hand-built trees after a bank's clock gate, with the escapes of the bus brackets that the database keeps (``clk_gate_g_bank\_0\__u_bank_...``). The flow now leaves the escapes out of those names (commit 1704f63). Of the kit's DRC rule sets, the front-end and well sets and extra sets 1 and 2 gave no marker, and extra sets 0, 3, 4 and 5 were still running after 70 minutes on one core each. Whole runs now take the main deck alone, as a release over 10,000 cells does.

so-full2, layout route-5
------------------------

Commit ff8a899's configuration on layout ``route-5`` (the flow of commit 2e6c8ac), 81 minutes at ``-j 6``. The verdict::

    SIGNOFF FAIL fbc (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, size, structure, placement, crossings, grid, antenna, bench (16 of 16), parasitics, equiv, electrical (19 of 19), corners, coverage (100% of lines and branches), exceptions, constrained, clocks (16 of 16), sdc, lvs (12 of 12), routing, macros, gatesim (24 of 24), power (141 mW), drc (main deck, 590 rules, no marker), mutants (28 of 30, 18 of 20 in control logic), ir (0.055% on VDD, 0.066% on VSS, with ideal supplies at the TopMetal1 pins), rtl and goals (7 of 7).

The slack check passed setup at every mode and corner (worst +0.581 ns, from a bank's SRAM read data to its ``rd_data`` register at the slow corner) and hold in shift, and failed hold in func at one bank's mask input::

    fail hold/func/slow_1p08V_125C: -0.001876 ns (at least 0), u_capture.bank_mask[224]$_DFF_PN0_/Q to g_bank[3].u_bank.u_sram.u_macro/A_BM[32]
    fail hold/func/typ_1p20V_25C: -0.025456 ns (at least 0), the same path
    fail hold/func/fast_1p32V_m40C: -0.039048 ns (at least 0), the same path; 2 of 42198 endpoints miss

The record check failed because ``runs/signoff.csv`` held no row yet. It was written by ``signoff run signoff/fbc.toml --only bench,size,placement,routing,power,slack,exceptions,goals --record`` on the same layout (run ``so-rec``) and committed. The hold items are in ``signoff/pending`` with their cause (run ``route-6``); the extra DRC rule sets were not run (see ``so-full1``).
