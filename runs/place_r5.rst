========================================
Placement run 5: rebuffer chains removed
========================================

1 Run
=====

``make place`` on commit 5aa5963 with the chain removal of run 4's record in
``flow/place.tcl``.

2 Result
========

The placement report gave these lines::

    place: removing 75 chained rebuffer cells
    [WARNING RSZ-0062] Unable to repair all setup violations.
    place: worst setup slack -0.121 ns at the slow corner
    tns max -0.182

The slack by clock group and the worst endpoints by unit are given below.

==================================  ==========
Group or unit                       Worst (ns)
==================================  ==========
``core_clk``                        -0.121
``axi_clk``                         +1.12
crossing bounds (set_max_delay)     +0.01
``u_ref_cache`` request register    -0.121
``u_luma_interp``                   -0.061
``u_ref_cache.u_luma``              -0.000
every other unit                    met
==================================  ==========

The worst slack is within the trial bar of 5% of the period (-0.43 ns on
``core_clk``, -0.38 ns on ``axi_clk``). Synthesis gave 53,095 cells less
buffers, and the placement holds 68,699 standard cells at 52% utilization of
the core (cells and macros).

3 Remaining paths
=================

The request register path (two chained adders from the miss queue's line to
``request_address32``) and the crossing bound of the fill FIFO's component bit
(+0.01 ns against 7.0 ns) are the nearest to failing. Both are named as the
next RTL steps in the cache. The slack here rests on placement parasitics and
ideal clocks; the clock tree, routing and extracted parasitics have not been
run.

``place_r5.png`` shows this placement.
