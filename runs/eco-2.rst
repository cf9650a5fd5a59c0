eco-2
=====

Release 1.1's ECO stage against the router's ripple. Record eco-1 left the goal ``nets_rerouted`` missed: 3,048 nets whose wires differ from 1.0's against at most 2,500. This record finds where the excess came from, tries four changes to the stage, and keeps the one that met the goal. Commit 99b1bf7; ECO layout final DEF sha256 3b767a909d0f (8 threads).

Where the excess lay
--------------------

A one-off comparison of the NETS sections of 1.0's final DEF (99b63adbaefb) and the ECO's (4e6297bcac8b), outside the project's checks, gave the sign-off's figure exactly (3,048) and split it into 336 nets of removed cells, 1,039 nets of added cells, 660 kept nets whose pins changed, and 1,013 kept nets with the same pins whose wires changed. Of those 1,013, 971 had a changed wire within 5 um of a wire of a new or changed net and the other 42 within 10 um; 562 changed over less than 10 um, and 256 had changes on Metal5 or TopMetal1 (long nets jogged aside in several places). The router's own description of a route on a routed design is that it loads sound wires and may move them to make way; the 2,004 violations of the first iteration of pass 0 are the new wires against the old, and the iterations that clear them moved the old ones.

Attempts
--------

Each attempt is the ECO stage's script with one change (a patch in this folder, applied to a copy of ``flow/``), run on the same inputs as the stage: 1.0's final database and the edits of commit 4c6db67. Counts are from the same DEF comparison, taken on the stage's database; on the layout of eco-1 that comparison and the sign-off agreed.

================================ ========= ============================================================== ==============
Run and change                   Differing  Split (added cells' nets, kept nets with new pins, kept nets     Flow setup slow
                                 nets       moved; 336 removed in each)                                    after the stage
================================ ========= ============================================================== ==============
eco-1 layout (8 threads)         3,048     1,039, 660, 1,013                                              +0.083
exp1, kept nets ``dont_touch``   3,048     identical database (record eco-1)                              +0.083
(``exp1-hold-kept-nets.patch``)
exp2, every detailed route       2,853     995, 661, 861                                                  +0.022
without timing, 3 threads
(``exp2-route-without-timing``)
exp3, one site of padding each   3,156     1,104, 777, 939                                                +0.028
side of every added cell,
3 threads (``exp3-pad-new-cells``)
exp4, new and changed nets kept  4,066     1,141, 671, 1,918                                              +0.053
to Metal3 to TopMetal1, 3 threads
(``exp4-new-nets-upper-layers``)
exp5, every kept net with wires  2,319     995, 659, 329                                                  +0.079
named as one that gives way last
(``-first_nets``), 3 and 8 threads
================================ ========= ============================================================== ==============

- exp2: without timing the router moved fewer kept nets, but the pass-0 repair's new nets came out slower and the slack fell to +0.022 ns, under the flow's margin.
- exp3: the padding pushed added cells further from their pins, so the repair added more buffers (1,104 cells) and more kept nets got new pins; the router still moved 939.
- exp4: keeping new wires off Metal2 made them climb over the kept nets' Metal3 to Metal5, and the router moved 1,918.
- exp5: the router routed the new nets round the kept ones. Pass 1 of the repair needed fewer changes (148 nets routed again, against 254), so fewer cells were added (995). 3 and 8 threads gave the same database. This is in the stage now (commit 99b1bf7).

On the layout of 99b1bf7, 315 of the 329 kept nets still moved have a changed wire within 5 um of a new wire; 155 changed over less than 10 um, and 101 have changes on Metal5 or TopMetal1. Where the router still moves them was not looked into further.

The layout
----------

``make eco-layout THREADS=8`` at 99b1bf7: ECO stage passes 0 and 1 (1,523 and 148 nets routed again; 2,004 and 127 violations in the first iteration of each, none at the end), 625 cells copied, 336 swept, 995 cells added in all. ``make eco-frozen`` wrote the same table as before (336 removed cells, 2 registers, 1 clock buffer). Flow slack after the finish stage: setup +0.077, +1.773, +2.214 ns and hold +0.282, +0.175, +0.111 ns at slow, typical and fast.

``signoff run signoff/fbc_eco1.toml --only frozen,goals,slack,electrical`` (run ``so-eco-fn1``)::

    PASS  frozen       7 of 7 items passed, 210 s
    PASS  electrical   19 of 19 items passed, 268 s
    PASS  slack        42 of 42 items passed, 270 s
    ERROR goals        5 of 12 items passed, 0 s

with cells_added 995, cells_removed 336, cells_resized 0, cells_moved 0 and nets_rerouted 2,319, each within its goal; the goals check errs in a run that leaves out the checks that measure its other figures. Sign-off slack: setup +0.192, +1.813, +2.276 ns and hold +0.274, +0.170, +0.092 ns at slow, typical and fast (func mode).
