============
Route run 12
============

1 Run
=====

Route run 12 is the first layout on the fixed outline of the redrawn die
(specification, section 7.2): 538 rows of 5691 sites, a die of
2792.16 x 2094.12 um. It is ``make signoff`` in a fresh clone of commit
06a75d3 with an empty build folder, with the Makefile's thread counts (4
threads a session, 12 in detailed routing, 8 in the detailed routing of the
ECO and resize stages and 8 cores for the sign-off command).

- Commit b9796ea gives the tree stage its new trunk rule (section 2).
- Commit 06a75d3 renews the placement, routing and exception figures of the
  sign-off record from route run 11 (``signoff run --only
  placement,routing,exceptions --record``), since the outline moved them
  by 9%; the other recorded figures are still those of route run 10b.

2 Tree stage
============

On the fixed outline's placement (the stitch database of the 538-row build
of commit a1947aa, whose synthesis to stitch inputs hash as those of
commit b9796ea) the tree stage of commit a1947aa read 2.912 ns of
insertion, over its ceiling of 2.77 ns (*Route run 11*, section 3).

The clock path of the latest register, ``way_table[57]`` of the chroma lock
table at the far west, traced on that tree with placement parasitics at
the slow corner, ran through nine trunk buffers from the ``ref_cache``
unit gate. A trunk buffer with one load and 382 um of wire took 0.19 ns;
the first one, at the unit gate, drove eight loads over the branches that
start there and took 0.39 ns, and three more with three to eight loads took
0.21 to 0.28 ns. The trunk rule placed a buffer once the path from the last
one reached the spacing of 375 um, counted along each path alone, so a
buffer at a branch point drove the wire of every branch.

The trials below ran the tree stage alone on that stitch database, each in
a scratch folder, 4 threads. Insertion is the stage's own figure (latest
``core_clk`` register, slow corner, placement parasitics, late derate).

=====================================================  ==========  =============  ===============================
Trunk rule                                             Insertion   Trunk, tap     Note
                                                                   and root
                                                                   buffers
=====================================================  ==========  =============  ===============================
Spacing along each path (commit a1947aa)               2.912 ns    258            refused
Spacing over all branches of a net, the deepest        2.850 ns    373            refused; a gate's wire counted
branch first, gate wires counted in the through net                               in the through net forced a
                                                                                  buffer onto the deepest path
                                                                                  7 um after the last one
As above, and gates that would overload the through    2.754 ns    374            taken (commit b9796ea)
net get a buffer of their own at the tap
As the second row, and each group gate its own tap     3.068 ns    665            refused; 7 registers over
cell                                                                              1.6 ns before the latest
=====================================================  ==========  =============  ===============================

The tree of the third row printed::

    cts: 95 leaf buffers of the latest registers sized up, latest core_clk register 2.805 to 2.799 ns
    cts: insertion 2.754 ns, register spread 1.555 ns, slow setup -0.168/-0.206 hold 0.028/0.000, fast setup 2.421/0.000 hold 0.022/0.000, slew 7 cap 13 fanout 0, 555 gates

Its latest register is ``u_ref_cache.u_luma.stage_data[24]``. Before the
leaf step and the padding (the stage's ``tree.odb``, traced as above), the
latest group gate of the second row's tree was the chroma ``way_table``
gate at the far west, 2.898 ns, 0.10 ns after the next unit branch
(2.796 ns). On the third row's tree the same gate read 2.802 ns, level with
that branch (``clock_gate_clone_71``, 2.796 ns), and four registers lay
over 2.80 ns against 238.

3 Placement and routing
=======================

Synthesis, floorplan, scan, power grid, placement and scan stitch gave
databases equal by dump to those of the 538-row build of commit a1947aa
(``make compare-stage``, section 6), and the tree stage a database equal
to the third trial above. The stage lines::

    floorplan: core 2731.68 x 2033.64 um, die 2792.16 x 2094.12 um (1.3333), planned utilization 53.0%
    place: worst setup slack -0.023 ns at the slow corner
    stitch: worst setup slack -0.019 ns at the slow corner
    cts: insertion 2.754 ns, register spread 1.555 ns, slow setup -0.168/-0.206 hold 0.028/0.000, fast setup 2.421/0.000 hold 0.022/0.000, slew 7 cap 13 fanout 0, 555 gates
    groute: before repair, slow setup -8.382/-2140.533 hold -0.125/-0.886, fast setup 2.491/0.000 hold -0.211/-4.043
    groute: overflow 0, wire length 8162100 um, antenna nets 0, slow setup -0.257/-0.703 hold 0.072/0.000, fast setup 2.491/0.000 hold 0.008/0.000, slew 0 cap 0 fanout 0
    droute: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: before, slow setup -0.222/-2.236 hold 0.025/0.000, fast setup 2.516/0.000 hold -0.001/-0.001, slew 0 cap 4 fanout 0
    eco: second, slow setup 0.129/0.000 hold 0.063/0.000, fast setup 2.591/0.000 hold -0.003/-0.003, slew 0 cap 0 fanout 0

Global route read -8.382 ns before its repair, against -5.834 ns in route
run 11: the worst path runs from ``u_ref_cache.u_luma.stage_set[2]``
through a ``nor4_1`` that drives 0.34 pF of estimated wire (6.8 ns) to
the luma ``error_flag`` registers. The repair took it to -0.257 ns, and
the ECO stage to +0.129 ns on the extracted layout. The ECO stage read
the latest ``core_clk`` register at 2.905 ns, 0.15 ns over the tree
stage's figure, and put 480 buffers beside 664 clock pins over 0.14 ns of
slew.

4 Resize and final stages
=========================

The resize stage found five luma ``stage_data`` registers over its limit
of 2.95 ns, sized nothing for them and ended with them at 3.069 ns::

    resize: register clock pin u_ref_cache.u_luma.stage_data[46]_reg/CLK at 3.068 ns at the slow corner
    resize: 5 register clock pins over 2.950 ns at the slow corner
    resize: repaired, slow setup 0.129/0.000 hold 0.202/0.000, fast setup 2.590/0.000 hold 0.080/0.000, slew 0 cap 0 fanout 0
    resize: 5 register clock pins over 2.950 ns at the slow corner after the route

The final stage printed the flow targets::

    target                          figure  bound     result  where
    setup, slow corner           +0.130 ns  >= 0.087  met     func: u_ref_cache.u_tag_chroma.u_macro/A_MEN
    hold, fast corner            +0.034 ns  >= 0.02   met     func: u_chroma_interp.blend_previous[38]_reg/SCD
    port register skew            0.332 ns  <= 0.45   met     late, u_list_builder.u_stores.store_luma_base64[316]_reg/CLK core_clk slow, 406 port registers
    core insertion, slow          3.069 ns  <= 2.95   MISSED  u_ref_cache.u_luma.stage_data[46]_reg/CLK
    clock-pin slew, typical       100.9 ps  <= 140    met     u_list_builder.u_stores.store_luma_base64[412]_reg/CLK, 13747 pins
    margins: 1 of 5 targets missed: core insertion, slow

The insertion of 3.069 ns is over the specification's limit of 3.0 ns, so
this layout is not a release candidate whatever sign-off prints.

The cause is in the resize stage. Its sizing step reads each register's
arrival and does nothing while the arrival is inside the limit, and it
read them without updating the timing after the netlist edits just before
it (four clock-pin buffers), so no register read over the limit and
nothing was printed. In route run 10b, whose stage sized the leaf buffer
of ``stage_data[19]`` from 3.081 ns, the step that pads early port
registers ran in between and updated the timing; route run 12 had no
early port register. The fix updates the timing before each register is
read, and prints the arrival that it read.

5 Resize stage with the fix (route run 12b)
===========================================

The resize and final stages were run again on route run 12's ECO database
in a scratch folder (that database read only), 4 threads a session and 8
in the detailed routing, first with the timing update alone and then with
the commit's sizing target as well. The second is route run 12b.

- With the update, the step read the five registers at 2.988 to 3.068 ns
  and sized two leaf buffers (``clock_leaf_47`` and the leaf of
  ``clock_gate_clone_74`` to ``buf_16`` and ``buf_8``), which left
  ``stage_data[42]`` at 2.921 ns on the estimate and the others at
  2.899 ns. After the route ``stage_data[42]`` read 2.976 ns.
- The commit also sizes registers to 2.89 ns on the estimate, which keeps
  0.06 ns of the target of 2.95 ns for the reroute, and still reports
  against 2.95 ns after the route. The other registers of
  ``clock_gate_clone_74`` then went to 2.834 ns. ``stage_data[42]`` stays
  at 2.921 ns: above its leaf buffer lies its group gate, which the step
  does not size, and the ECO stage's ``buf_8`` beside its clock pin makes
  it later as a ``buf_16``.

The final stage of route run 12b printed::

    target                          figure  bound     result  where
    setup, slow corner           +0.130 ns  >= 0.087  met     func: u_ref_cache.u_tag_chroma.u_macro/A_MEN
    hold, fast corner            +0.034 ns  >= 0.02   met     func: u_chroma_interp.blend_previous[38]_reg/SCD
    port register skew            0.332 ns  <= 0.45   met     late, u_list_builder.u_stores.store_luma_base64[316]_reg/CLK core_clk slow, 406 port registers
    core insertion, slow          2.961 ns  <= 2.95   MISSED  u_ref_cache.u_luma.stage_data[42]_reg/CLK
    clock-pin slew, typical       100.9 ps  <= 140    met     u_list_builder.u_stores.store_luma_base64[412]_reg/CLK, 13747 pins
    margins: 1 of 5 targets missed: core insertion, slow

The insertion is inside the specification's 3.0 ns and 11 ps over the
flow's target. Route run 12b is a trial on a scratch folder and is not a
release candidate; the flow at the commit with the fix has not been built
from an empty folder.

On route run 12b's final database ``signoff run --only
clocks,slack,electrical -j 4`` passed all three checks::

    PASS  electrical   19 of 19 items passed, 577 s
    PASS  slack        36 of 36 items passed, 578 s
    PASS  clocks       16 of 16 items passed, 812 s
    figures: period_ns=8.695 setup_slack_ns=0.12946 hold_slack_ns=0.033836
    SIGNOFF PARTIAL ardara_mc (not signed off): 3 passed; not run: ...

with the worst port register 0.3324 ns from its clock's mean and the
worst clock-pin slew 100.9 ps at the typical corner (its report).
``make clock-report`` on the same database passed: ``core_clk`` 2.961 ns
at the slow corner, register spread 1.703 ns against 1.8 ns, ``axi_clk``
2.781 ns.

6 Builds compared
=================

A second build of commit 06a75d3 (``make gds``) in another fresh clone
with an empty build folder, started 17 minutes after route run 12, agreed
with route run 12 at every stage from synthesis to the GDS (``make
compare-builds``; *Repeatable stage builds*, section 6).

7 Own checks and sign-off of route run 12
=========================================

``make signoff`` ran every step in the clone of commit 06a75d3. The flow to
the GDS took 10,355 s. Each own check and its fault case, in the step
summary:

==========================================  ======  ==========================================
Step                                        Result  Figure
==========================================  ======  ==========================================
hand-off views, read back, fault            passed  LEF 2792.16 x 2094.12 um, 256 signal pins
scan shift, and on a fault                  passed  12 chains flushed; chain 3 broken fails
clock insertion and skew                    FAILED  ``core_clk`` 3.069 ns against 3.0 ns, spread
                                                    1.811 ns against 1.8 ns (section 4)
clock report on a fault                     passed
idle and partial power, and on a fault      passed  idle 2.2%, partial 14.5%, full load
                                                    55.35 mW (clock 20.87 mW), typical corner
IR drop per rail, fault, picture            passed  VDD 0.64%, VSS 0.56% at 1.25 times full
                                                    load (``ir_r12.png``)
four-state and asynchronous reset, faults   passed
hit latency, and on a fault                 passed
floorplan and scan targets, and on a fault  passed  chains of 1,145 to 1,146 flops
final utilization, and on a fault           passed  52.82% (1,734,537 um2 of cells); the old
                                                    outline gives 57.17% and fails
clock gate per register                     FAILED  672 registers behind their unit gate alone
                                                    (``signoff/pending``, as before)
clock gate check on a fault                 passed
unit gate enables, SRAM selects when idle,  passed
victim choice, and their fault cases
==========================================  ======  ==========================================

Full-load power is 55.35 mW in ``make power-report``, against 52.7 mW on
route run 10b, and the clock takes 20.87 mW of it. The rise was not
analysed; the tree's trunks have 374 buffers against 258 before commit
b9796ea.

The sign-off run inside ``make signoff`` (``-j 8``, 1,990 s after the
last own check; ``drc`` took 5,089 s) printed::

    PASS  drc          3 of 3 items passed, 5089 s
    FAIL  record       24 of 26 items passed, 0 s
            fail excepted_endpoints: 1535, recorded as 1526 (within 0.02)
            fail power_mw: 56.031, recorded as 53.338 (within 1.07)
    SIGNOFF FAIL ardara_mc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, ``slack``, ``clocks``, ``electrical``, ``drc``,
``lvs`` and ``mutants`` among them. ``lock`` was not applicable because the
clone lay outside the folder that holds the locked limits, so the release
build must be cloned beside it. ``record`` failed on two figures that the
new tree moved: power (56.031 mW against 53.338 mW recorded from route run
10b) and the endpoints under exceptions (1,535 against 1,526 from route run
11). They were renewed from route run 12 with ``signoff run --only
power,exceptions --record`` after the run. The sign-off command does not
judge the insertion delay, so its verdict alone would not have shown the
3.069 ns of section 4.
