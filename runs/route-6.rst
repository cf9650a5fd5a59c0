route-6
=======

Three trials of a hold margin at the SRAM inputs, made on ``route-5``'s clock tree with ``make BUILD=build/fbc2 THREADS=8 gds`` and uncommitted changes to the ECO and routing stages. None was kept: the flow is back at ``route-5``, which is rebuilt exactly by commit 2e6c8ac.

Cause
-----

The sign-off's slack check on ``route-5`` (``so-quick5``, ``--only slack,electrical``) passed setup with +0.58 ns but found hold misses at one bank's mask input, ``u_capture.bank_mask[224]`` to ``g_bank[3].u_bank.u_sram.u_macro/A_BM[32]``, by 0.039 ns at the fast corner, 0.025 ns at the typical one and 0.002 ns at the slow one. The flow's own timing of the same path at the fast corner gives +0.14 ns. Both use the same Liberty hold time of the SRAM (0.40 ns). The clock paths differ: the flow has 0.98 ns to the launching flop and 1.16 ns to the SRAM clock pin with 0.21 ns of reconvergence credit, the sign-off 0.83 ns and 0.87 ns with 0.07 ns. The flow has no typical corner.

Trials
------

The trials held the SRAM clock pins to 0.2 ns more hold uncertainty than the constraints during repair.

================================================ ============ ============ ==========================
Trial                                            finish setup finish hold  cause of the setup miss
================================================ ============ ============ ==========================
in the ECO, second pass at the first's margins   \-0.265      +0.107       second pass rerouted 2,151 nets
also at the repair after global routing          \-0.352      +0.105       the same
second and third passes at zero margin           \-0.094      +0.105       path through a hold buffer at a bank address
================================================ ============ ============ ==========================

In the last trial the ECO's own extraction before its third pass gave \-0.001 ns, and the finish stage's gave \-0.094 ns on the same database with fill added. The cause of that difference was not found. The sign-off's timing was not run on these layouts.

Each trial traded the hold misses that only the sign-off sees for setup misses that the flow's own check in CI fails on. We keep ``route-5`` and list the three hold items in signoff/pending.
