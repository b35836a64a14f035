=====================================
Placement run 3: the finished cache
=====================================

1 Run
=====

``make place`` on commit e4538d1, the first with the whole reference cache,
with the flow of run 2.

2 Result
========

The placement report gave these lines::

    place: worst setup slack -3.233 ns at the slow corner
    tns max -12.121

Worst slack by unit after the repair:

==================================  ==========  ===========
Unit                                Worst (ns)  Endpoints
==================================  ==========  ===========
``u_ref_cache.u_luma``              -3.233      9
``u_ref_cache.u_chroma``            -1.493      11
``u_luma_align``                    -1.083      1
``u_chroma_align``                  -0.545      1
``u_weight_pred``                   -0.108      2
``u_list_builder``                  -0.090      2
``u_ref_cache`` request register    -0.029      1
==================================  ==========  ===========

The AXI clock group had +0.99 ns and the crossing bounds +0.69 ns. Synthesis
gave 52,907 cells less buffers, and placement held 68,427 standard cells.

3 Diagnosis
===========

The worst path starts at the registered tag word of the lookup's compare stage
(``u_lookup.s2_tag``), runs through the tag compare, the lock and pending
state of the matched way and the victim choice, and ends at the lock flag of
the next stage (``s2_locked``), 11.2 ns of logic. The read info that the cache
presents with the bank address comes from the same compare, so the aligners'
info registers see the same depth. The fix is a stage split in the lookup, with
the lock and victim decision computed from registered state, and the read info
taken from a register rather than from the compare.

``place_r3.png`` shows this placement.
