regport-1
=========

The register port after a short ``rst_n`` pulse, in release 2.0's RTL (commit e5fc9a7), as the interface's "Crossings and resets" and the specification's "Resets and configuration" now give it.

Cause
-----

The front end takes a low synchronized acknowledge as proof that the core has seen the previous request fall. ``rst_n`` cleared the core's acknowledge and its request synchronizer before the core had seen the request fall, so after the release the core served the still-held request again. That second service reloaded ``core_rdata`` and raised a second acknowledge. The reload could land within about 2 ns of the ``reg_clk`` edge on which the window's acknowledge loads ``reg_rdata``, and the second acknowledge could cross while the front end already held the host's next request, which it then answered with the old access's data. Releases 1.0 to 1.2 have this front end and register file.

Repair
------

- The request synchronizer has no reset, so it follows the request through a core reset, and a flag beside it (``core_done``) marks the held request as performed until the core sees it fall. ``rst_n`` still clears the acknowledge at once, which keeps the early take that ``ack_reset`` checks.
- Each request taken toggles a one-bit tag held with the address, and the front end returns the tag of the last request it answered through a two-flop synchronizer.
- After the release a request not yet performed is served from the third ``clk`` edge, as before. A request performed before the reset and still held is performed again from the twelfth edge, at least 94 ns after the fall, when an answer from the window has crossed back, and its acknowledge rises only if the front end has not answered it.

A first try that never performed a held request again failed ``ack_sweep``, whose third part holds a written ``CTRL`` across a core reset and wants it in effect afterwards. Performing it again with a fresh acknowledge in every case was not tried: the front end would then need the acknowledge itself tagged, and that tag would cross beside ``core_rdata`` while it changes.

Runs
----

============================================= ================== ==================== =======================================
Run                                           RTL                Result               Failures
============================================= ================== ==================== =======================================
``check-regport-reset`` (3 sweeps)            2.0 before repair  FAIL, 3 of 3         own_ack 84, 85, 93; read_data 41, 40; window_data 15; write_zero 27; write_once 348
``check-regport-reset-1.2``                   1.2                FAIL, 3 of 3         as above
``check-regport-reset``                       2.0 at e5fc9a7     pass, 3 of 3         none in 1,244 placements a sweep
locked bench, ``so-lp-bench1``                2.0, the try that  FAIL, 15 of 16       ``ack_sweep``: ``CTRL`` reads 0, expected 1
                                              never serves again
locked bench, ``so-lp-bench3``                2.0 at e5fc9a7     pass, 16 of 16       none; ``ack_reset`` and ``ack_sweep`` unchanged
``check-lp-lockstep``                         2.0 at e5fc9a7     pass                 no difference against 1.2 with ``rst_n`` pulsed only between accesses
============================================= ================== ==================== =======================================

The sweeps place the fall of ``rst_n`` at 0.5 ns steps from 5 ns before the take edge to 150 ns after it, with pulses of 1, 2, 5, 9 and 20 ns at three ``clk`` phases, and raise the next request 0, 1 or 2 edges after ``reg_ack`` falls (tests/regport_reset). Not checked: metastable or mixed ``reg_rdata`` bits in the layout, which a zero-delay simulation cannot show; the twelve-edge wait is argued from the two clock frequencies in the specification, and no run varies them.
