release-1
=========

Run ``release-1`` is ``make signoff`` as one command on a clean clone of commit e8e8eb4, with an empty ``build/`` and an empty HOME, on a machine that ran CI on the same commit beside it for its first 37 minutes::

    make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release

The command took 96 minutes: about 12 to rebuild every stage to GDS, and the rest for the whole sign-off under the release bars at ``-j 6``, with the project's checks beside it. The layout is the same as that of run ``s5e`` (``final.def`` sha256 99b63adbaefb), so the flow repeats exactly at 8 threads. The sign-off's last lines::

    PASS  rtl          7 of 7 items passed, 5101 s
    PASS  mutants      2 of 2 items passed, 5254 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
    SIGNOFF FAIL fbc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

and the project's checks::

    PASS check-route
    PASS equiv-routed
    PASS check-clock-tree
    PASS check-outline
    PASS check-layer-rc
    PASS check-slack-correlation
    PASS scan-shift-final
    PASS reset-x-final
    PASS margin-table

Every check of the sign-off passed, DRC (main deck) and LVS among them, and every recorded figure lay within its 2%. The record check failed because ``runs/signoff.csv`` had no row for ``timed_endpoints``: the recording run ``so-rec5`` left out the ``constrained`` check, which gives that figure. Run ``so-rec6`` (``--only constrained --record`` on the same layout) added the row, 124,012, in commit 342fe52.

================ ==================== ==================== ====================
Figure           slow                 typical              fast
================ ==================== ==================== ====================
setup slack      +0.530 ns            +1.813 ns            +2.277 ns
hold slack       +0.239 ns            +0.145 ns            +0.087 ns
mean clk arrival 1.743 ns             1.194 ns             0.878 ns
================ ==================== ==================== ====================

Clock skew over the registers is 0.235 ns and the port registers lie within 0.170 ns of the mean. Workload power is 140.6 mW at typical, and the static IR drop 0.086% on VDD and 0.080% on VSS.

Run ``release-2`` is the same command in the same checkout after pulling commit 342fe52: every stage was up to date, so the layout is release-1's, and it ran the whole sign-off under the release bars at ``-j 8`` with the project's checks beside it, in 78 minutes. Every project check passed again, and the sign-off's last lines were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  mutants      2 of 2 items passed, 4249 s
    PASS  routing      6 of 6 items passed, 4329 s
    PASS  rtl          7 of 7 items passed, 4647 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

