=====================================================
Placement run 7: early tag lookup, stitched chains
=====================================================

1 Run
=====

``make stitch`` on commit aa89ef0, whose RTL starts the first tag lookup of
a job one cycle early (hit latency 7 cycles in both cases). The flow gained
the ``stitch`` stage, which wires the twelve scan chains by placement.

2 Result
========

The stage reports gave these lines::

    floorplan: core 2626.08 x 1954.26 um, die 2686.56 x 2014.74 um (1.3335), planned utilization 52.9%
    place: worst setup slack -0.298 ns at the slow corner
    stitch: 13340 flops in 12 chains, core_clk 1178/1177/1177/1177/1177/1177/1177/1177/1177/1177 (spread 1), axi_clk 785/784 (spread 1), links 226.6 mm, 12 tie cells removed
    stitch: worst setup slack -0.400 ns at the slow corner

Synthesis gave 53,382 cells less buffers (514 more than run 6). The worst
placed path is the request address register of ``u_ref_cache``, whose last
gate drives a long wire that the placement repair left at a 2 ns slew. After
stitching, the scan loads on the flops' outputs add about 0.1 ns.

On the stitched database, sign-off's ``structure``, ``equiv`` and
``crossings`` passed (``signoff run --only crossings,structure,equiv`` on a
copy of the configuration pointed at the database), with the chains, the
fixed AXI fields and the FIFO crossings listed in the configuration.

==============================  ==============  ==============
Figure                          Run 6           Run 7
==============================  ==============  ==============
Synthesized cells less buffers  52,868          53,382
Core (um)                       2620.80 x       2626.08 x
                                1950.48         1954.26
Worst setup slack, placed       -0.016 ns       -0.298 ns
Worst setup slack, stitched     not stitched    -0.400 ns
Scan chains                     planned only    stitched, 1,177 to 1,178
                                                (core), 784 to 785 (AXI)
==============================  ==============  ==============
