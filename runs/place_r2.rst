=====================================
Placement run 2: setup repair
=====================================

1 Run
=====

``make place`` on commit 72877ed with the cache files still uncommitted, with ``repair_timing -setup``
in ``flow/place.tcl`` and the gates inferred after the fine-grained pass.

2 Result
========

The placement report gave these lines::

    [INFO RSZ-0051] Resized 679 instances: 679 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    place: worst setup slack -1.709 ns at the slow corner
    tns max -25.175

Worst slack by unit after the repair:

==================================  ==========  ===========
Unit                                Worst (ns)  Endpoints
==================================  ==========  ===========
``u_ref_cache.u_chroma``            -1.709      12
``u_ref_cache.u_luma``              -1.624      21
``u_cmd_in``                        -0.193      2
``u_luma_align``                    -0.148      1
``u_luma_interp``                   -0.148      5
``u_ref_cache`` request register    -0.130      1
``u_weight_pred``                   -0.130      3
``u_list_builder``                  -0.042      1
==================================  ==========  ===========

The AXI clock group had +0.73 ns and the crossing bounds +0.27 ns.

3 Diagnosis and next step
=========================

Only ``ref_cache`` is beyond the bar of 5% of the period (-0.43 ns): the
chroma read planner (``u_reader.ahead_plan``) and the luma lookup's lock check
(``u_lookup.s2_locked``). Both need another pipeline stage in the RTL. The
picture ``place_r2.png`` shows this placement.
