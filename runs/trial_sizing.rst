Trial sizing
============

The flow count ``FLOWS`` is the only parameter that moves the block's size, and it had to be
set from measured counts rather than the plan's estimates. We ran the flow on the RTL of
commit 125aa70 at 64 and at 48 flows, with the scripts of that day (``make place`` and
``make global_route``, 4 to 8 threads), and read the cell counts from the synthesis report and
the stage logs.

====== =============== ============== =============================== ==================
FLOWS  synthesized     placed         after clock tree, global route  clk_pkt WNS (SS)
====== =============== ============== =============================== ==================
64     50,540          56,449         63,558                          +17 ps
48     41,527          46,640         52,455                          +14 ps
====== =============== ============== =============================== ==================

Each flow costs about 560 synthesized and 620 placed cells, most of it the per-flow state of
the sequence unit (about 86 flops a flow) and its write-back logic. The clock tree and the
timing and hold repair after placement add about 12% on top. The plan estimated 36,000
synthesized cells at 64 flows, so the per-flow state is about twice its estimate.

At 44 flows the count after global route comes to about 49,700 cells, the nearest to the
planned 50,000, so ``FLOWS`` is set to 44. The throughput does not depend on it. The sign-off
ceiling of 100,000 cells leaves room either way.

Slack figures are with propagated clocks after global route at the slow corner, before
detailed routing, and are not sign-off figures.
