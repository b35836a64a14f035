=====================================
Placement run 4: cache stage split
=====================================

1 Run
=====

``make place`` in a separate build folder on the RTL of commit 5aa5963 (the
cache timing changes), with the flow of run 2.

2 Result
========

The placement report gave these lines::

    place: worst setup slack -0.641 ns at the slow corner
    tns max -24.387

The cache itself improved from -3.233 to -0.163 ns (luma -0.115, chroma
-0.163, request register -0.263). The worst paths moved to ``u_list_builder``
(-0.641 ns) and ``u_weight_pred`` (-0.615 ns), units whose RTL had not changed
and which met timing in run 3.

3 Diagnosis
===========

The list_builder path runs from ``pending_params`` through eight gates and then
through 40 ``rebuffer`` cells (``sg13g2_buf_1``, fanout 1, about 0.11 ns each)
in series, about 4.4 ns of pure buffer delay. The setup repair had isolated a
side load with a chain of single-fanout buffers, and that chain then became the
critical path. It is an artefact of the repair, not logic depth.

4 Fix
=====

After the first ``repair_timing``, ``flow/place.tcl`` removes every rebuffer
cell that drives only another rebuffer, and a second repair sizes and clones
without buffering. Run 5 shows the result.
