=====================================
Placement run 6: the landed RTL
=====================================

1 Run
=====

``make place`` on commit 1b582f7, whose only RTL change from run 5 is the flat
error-flag vector of ``cache_engine`` (same function, written so that Icarus
can elaborate it). The flow is that of run 5.

2 Result
========

The placement report gave these lines::

    place: removing 4 chained rebuffer cells
    place: worst setup slack -0.016 ns at the slow corner
    tns max -0.016

==================================  ==========
Group or unit                       Worst (ns)
==================================  ==========
``core_clk``                        -0.016 (one endpoint, ``u_ref_cache.u_chroma``)
``axi_clk``                         +0.70
crossing bounds (set_max_delay)     +0.60
recovery and removal                +0.75
==================================  ==========

Synthesis gave 52,868 cells less buffers (227 fewer than run 5, since Yosys
optimized the flat vector differently), and the placement holds 68,285
standard cells at 52% utilization. The outline did not move.

3 Note
======

Between runs 5 and 6 the worst endpoint moved from the request register
(-0.121 ns) to a chroma lookup flag (-0.016 ns) with no change to either unit's
logic, so about 0.1 ns of the placed slack is run-to-run variation of
placement and repair. The trial bar of -0.43 ns holds in both.
