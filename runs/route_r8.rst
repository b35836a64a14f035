===========
Route run 8
===========

1 Runs
======

Route run 8 takes on the one check that failed on route run 7, sign-off's
``clocks``, in two passes:

- Route run 8a ran the ECO stage of commit 81fe348 again on route run 7's
  detailed route, then the resize and final stages and the GDS, in the
  clean clone of route run 7. Its build folder was lost with the machine
  that held it; its figures below were read from its logs and from a
  ``signoff run --only clocks,slack,electrical -j 4`` on its GDS before
  that.
- Route run 8b is the whole flow from a clean clone at commit f919b15
  (design files and flow of commit 16ed0a9), with an empty build folder,
  by ``make gds`` with 4 threads a session, 12 in detailed routing and 8
  in the detailed routing of the ECO and resize stages, followed by
  ``make signoff`` and the release run (*Release 1.1: route run 8*).

Route run 8b ran synthesis, floorplan, scan, power grid, placement,
stitching and the clock tree anew. Its clock tree stage printed the same
line as the rebuild of *Route run 5*, section 5, and its detour stage the
same line as route run 7::

    cts: insertion 2.840 ns, register spread 1.709 ns, slow setup -0.047/-0.471 hold -0.062/-0.080, fast setup 2.347/0.000 hold -0.042/-0.638, slew 6 cap 9 fanout 0, 551 gates
    detour: after 0 rounds, antenna nets 0, slow setup -0.288/-0.803 hold 0.081/0.000, fast setup 2.563/0.000 hold 0.005/0.000, slew 0 cap 0 fanout 1

2 Port register across to a twin gate (route run 8a)
====================================================

Route run 7 failed ``clocks`` on one port register::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.53476 ns (at most 0.5), u_ref_cache.u_luma.stage_data[143]_reg/CLK at 2.511, mean 1.977; 1 of 299 port registers over

Its leaf buffer hangs on a net that already carries the 8 loads of the
fanout limit, right below the output of ``clock_gate_clone_79``, whose
clock arrives 0.32 ns after that of its twin ``clock_gate_clone_83`` (same
enable, same scan enable ahead of its repair buffers, 330 um east). The ECO
stage now moves such a register to the nearest buffered net below any gate
with the same enable and scan enable, when that net has fewer than 8 loads,
lies within 600 um and its driver's output arrives early enough to leave
the wire (0.02 ns and 0.1 ns a millimetre) inside the window.

In route run 8a the stage moved ``stage_data[143]`` onto
``clknet_2_2__leaf_clock_gate_clone_83_net``, whose driver's output arrives
at 2.283 ns, and moved ``store_chroma_base64[12]`` and
``store_luma_base64[223]`` the same way. The ECO stage ended at -0.241 ns,
on the same ``nand3_1`` as in route run 7, which the resize stage repaired
to +0.034 ns. The final stage read +0.034 ns setup and +0.041 ns hold in
the functional mode, +18.033 ns setup in shift, and 2.949 ns of insertion.

``signoff run --only clocks,slack,electrical`` on route run 8a gave:

- ``slack`` pass: setup +0.034 ns, hold +0.041 ns;
- ``electrical`` pass;
- ``port_skew`` pass at every corner, the worst 0.3145 ns
  (``store_chroma_base64[12]``);
- ``clocks`` fail on clock-pin slew: 150.1 ps at the typical corner against
  150 ps, on ``stage_data[143]_reg/CLK``, the moved register. Its clock now
  comes over 451 um of wire from a leaf ``buf_16`` that also drives three
  leaf buffers. The flow's extraction gave 0.189 ns at the slow corner on
  that pin; the next pin read 0.147 ns.

3 Clock-pin buffer in the resize stage (route run 8b)
=====================================================

The resize stage now finds the clock pins over 0.16 ns of slew at the slow
corner on the ECO stage's extraction and puts a ``buf_8`` of their own
beside each, ahead of its timing repair, which then times the later clock.
0.16 ns is the typical corner's 150 ps scaled by the least slow-to-typical
ratio on those pins (1.26), less 15%. The buffers go in after the
incremental global route has started: a first try before it stopped with
``EST-0005``.

In route run 8b the ECO stage moved the same three registers across, and
``fill_storage[1005]`` of ``axi_clk`` up its branch, and ended as route
run 7's did::

    eco: port register u_ref_cache.u_luma.stage_data[143]_reg/CLK at 2.647 ns (mean 2.076) moved across to clknet_2_2__leaf_clock_gate_clone_83_net, which arrives at 2.283 ns
    eco: after, slow setup -0.241/-0.432 hold 0.105/0.000, fast setup 2.653/0.000 hold 0.030/0.000, slew 0 cap 0 fanout 0

The resize stage found the moved register's pin, buffered it, and
repaired the setup endpoints as in route run 7::

    resize: 1 clock pins over 0.16 ns at the slow corner
    resize: clock pin u_ref_cache.u_luma.stage_data[143]_reg/CLK buffered beside its register
    [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    resize: repaired, slow setup 0.035/0.000 hold 0.105/0.000, fast setup 2.630/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0
    resize: 11 cells added, resized or moved, 22 nets to route again
    resize: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    resize: after, slow setup 0.036/0.000 hold 0.105/0.000, fast setup 2.630/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0
    resize: 0 clock pins over 0.16 ns at the slow corner after the route

The resizer warned that ``-net`` is ignored with a single load pin
(RSZ-0069); the buffer went in on the pin's net as intended.

4 Final stage and sign-off
==========================

The final stage read::

    final: func, insertion 2.950 ns, slow setup 0.036/0.000 hold 0.105/0.000, fast setup 2.630/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0
    final: shift, insertion 2.950 ns, slow setup 18.033/0.000 hold 0.105/0.000, fast setup 18.521/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0

The release run on route run 8b (``signoff run --release -j 3``, commit
f919b15; *Release 1.1: route run 8*) passed ``clocks`` with 16 of 16
items::

    port_skew/func/slow_1p08V_125C/core_clk: 0.48244 ns (at most 0.5), u_ref_cache.u_luma.stage_data[143]_reg/CLK at 2.459, mean 1.977; 0 of 299 port registers over
    port_skew/func/slow_1p08V_125C/axi_clk: 0.23381 ns (at most 0.5), u_axi_reader.fill_storage[1005]_reg/CLK at 2.066, mean 1.832; 0 of 107 port registers over
    slew/func/typ_1p20V_25C: 110.76 ps (at most 150), u_ref_cache.u_luma.stage_data[88]_reg/CLK; 0 of 13747 pins over

The buffer took the moved register's pin off the slew list. Its clock
arrives at 2.459 ns in sign-off at the slow corner, against 2.511 ns in
route run 7 before the move, so ``stage_data[143]`` is again the latest
port register of ``core_clk``, now 0.482 ns after the mean, 18 ps inside
the limit.

5 Before and after
==================

The table compares the sign-off figures of the release runs on route run 7
(*Release 1.0: route run 7*) and route run 8b with those of the
``signoff run --only clocks,slack,electrical`` on route run 8a. Insertion
is the final stage's figure in every column.

==================================  ====================  ============================  ====================
Figure                              Route run 7           Route run 8a                  Route run 8b
==================================  ====================  ============================  ====================
Port-register skew, slow (ns)       0.535 (miss)          0.3145                        0.482
Worst port register                 ``stage_data[143]``   ``store_chroma_base64[12]``   ``stage_data[143]``
Clock-pin slew, typical (ps)        111                   150.1 (miss)                  110.8
Setup, slow, func (ns)              +0.031                +0.034                        +0.036
Hold, fast (ns)                     +0.041                +0.041                        +0.041
Insertion, slow, final stage (ns)   2.951                 2.949                         2.950
Placed cells                        85,260                n/r                           85,261
``clocks`` check                    fail                  fail                          pass
Release verdict                     FAIL                  not run                       PASS
==================================  ====================  ============================  ====================

6 What is left
==============

The setup slack stays thin (+0.036 ns), and so does the port-register
skew of ``stage_data[143]`` (18 ps inside 0.5 ns): a change that moves its
branch or its buffer can fail ``clocks`` again. The resizer's RSZ-0069
warning comes from the ``-net`` argument that the stage passes with one
load pin; it changes nothing. The clock-gate walk still fails with 2,128
registers behind their unit gate alone, and utilization stays at 59.5%
against 53%.
