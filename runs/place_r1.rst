=====================================
Placement run 1: no setup repair
=====================================

1 Run
=====

``make place`` on commit f5d4cad with the cache files still uncommitted, with the register-group gates
inferred before the fine-grained pass and no ``repair_timing`` in
``flow/place.tcl``. Slow corner, 5% derates, 3% setup uncertainty, ideal
clocks, placement parasitics.

2 Result
========

The placement report gave these lines::

    place: worst setup slack -8.921 ns at the slow corner
    tns max -5519.837

Worst slack by unit, from ``find_timing_paths`` over every failing endpoint:

==============================  ==========  ===========
Unit                            Worst (ns)  Endpoints
==============================  ==========  ===========
``u_ref_cache.u_luma``          -8.921      256
``u_ref_cache.u_chroma``        -7.371      191
``u_list_builder``              -2.968      1,971
``u_weight_pred``               -2.047      236
``u_addr_map``                  -1.790      210
``u_cmd_in``                    -1.425      142
==============================  ==========  ===========

3 Diagnosis
===========

Outside ``ref_cache`` the long paths were chains of ``sg13g2_buf_1`` fanout
buffers that ``repair_design`` had inserted on wide selects (list index to the
32-entry list multiplexer, row-queue index in ``weight_pred``), with no cell
upsized. Inside ``ref_cache`` the lock-table read in the compare stage and the
read planner's beat arithmetic are logic-deep.

4 Fix
=====

Setup repair at placement (``repair_timing -setup`` after the first legal
placement, then legalization again), and register-group gates inferred after
the fine-grained pass. Run 2 shows the result.
