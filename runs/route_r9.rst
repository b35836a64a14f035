===========
Route run 9
===========

1 Run
=====

Route run 9 takes on the two parts of the closure work that route run 8b
left open: the registers behind their unit gate alone (2,128, ``make
clock-gates``) and the cell growth that put the final layout at 59.5% of
the core against 53%. It is the whole flow, synthesis to GDS, in the
working build folder of this checkout, with 4 threads a session, 12 in
detailed routing and 8 in the detailed routing of the ECO and resize
stages:

- synthesis, floorplan, scan, power grid, placement and stitching on the
  RTL of commit 721ad93 with the placement stage of commit f67bd0a;
- the clock tree three times (section 3), the last on the tree stage of
  commit f67bd0a;
- global route, the detour stage, detailed routing and the ECO stage on
  commit f67bd0a;
- the resize stage three times (section 5), the last on the resize stage
  of commit RESIZE_COMMIT, then the final stage and the GDS.

Every stage input is committed. A stage runs again when the content of its
inputs changes, so a clean checkout at the last commit rebuilds the same
stages; this run itself did not start from an empty build folder.

2 Register-group gates
======================

Commit 721ad93 gives the per-bit tables of the cache a register-group gate
each in the RTL (``u_group_error_flag``, ``u_group_way_table``,
``u_group_lru`` on each cache side) and lets the bank captures of both
aligners load on ``info_valid``, which synthesis turns into a group gate
(*Ardara-MC specification*, section 6.2). Synthesis gave 54,152 cells less
buffers (53,918 on commit 5e32c19) and 1.185 mm2 of cells (1.184 mm2), and
the scan stage joined 317 register-group gates to ``scan_en``.

The walk on the tree stage's database (``make clock-gates`` with
``GATES_ODB`` on the tree of the second attempt, section 3) read::

    clock_gates: FAIL 672 registers behind no gate or their unit gate alone

against 2,128 on route runs 3 to 8b. Three ways were tried:

======================================================  ==============  ==========================================
Attempt                                                 Unit gate only  Outcome
======================================================  ==============  ==========================================
Synthesis gates on enables of 4 flops or more           2,128           route runs 3 to 8b
RTL gates on the per-bit tables, bank capture enables   672             route run 9
``clockgate -min_net_size 1`` (trial synthesis only)    557             not taken: a one-flop gate for each of
                                                                        the 1,072 table flops below the table
                                                                        gates
======================================================  ==============  ==========================================

The trial synthesis counted registers by their clock nets on the netlist;
it was not placed. The 672 left are listed in section 6.2 of the
specification and in the pending list.

3 Clock tree
============

The first tree stopped in the trunk of ``list_builder``::

    Error: cts.tcl, 447 cts: clock_trunk_list_builder_2_net drives 9 loads

A trunk net there had more than 64 loads, so the split left more than 8
split buffers on it. Split nets over the limit now split again.

The second tree split every load of a net over the limit, as before. With
the three table gates of each cache side on the ``ref_cache`` trunk, two
split buffers stood ahead of the luma ``stage_data`` gate, and the tree
stage read::

    cts: clock_trunk_addr_map_0        3 pad cells of 0.186 ns, latest register 2.918 ns, clock target 3.113 median 2.336 mean 2.323

That run wrote no database, because its script was edited while it ran.
A copy of it in a separate checkout, with ``buf_16`` asked for at the leaf
clusters, ended at 3.051 ns of insertion, over the 3.0 ns limit. The split now keeps as many loads on
the net as it can and moves only the excess, register taps first, which
gave::

    cts: clock_trunk_addr_map_0        2 pad cells of 0.186 ns, latest register 2.701 ns, clock target 2.788 median 2.246 mean 2.206
    cts: insertion 2.765 ns, register spread 1.527 ns, slow setup -0.073/-0.262 hold 0.042/0.000, fast setup 2.356/0.000 hold -0.013/-0.060, slew 2 cap 6 fanout 0, 547 gates

The builder put ``buf_16`` at every level: 3,267 of the 3,299 leaf buffers
of that tree. Given ``-sink_clustering_buffer sg13g2_buf_8`` and
``-tree_buf sg13g2_buf_16`` it did the same (4,419 ``buf_16`` after the
tree, against 4,415 on route run 8b), so those flags were dropped. A probe
on that tree swapped every leaf buffer to ``buf_8`` and then ``buf_4``: the
worst slow-corner slew at a leaf pin read 0.144 ns with ``buf_16`` and
``buf_8`` and 0.183 ns with ``buf_4``, with 2,650 leaf buffers under
0.08 ns. The third tree sizes each leaf buffer to the smallest of
``buf_4`` and ``buf_8`` within 0.080 ns at its pins::

    cts: 3042 leaf buffers sg13g2_buf_4
    cts: 224 leaf buffers sg13g2_buf_8
    cts: 33 leaf buffers sg13g2_buf_16, of 3299
    cts: insertion 2.760 ns, register spread 1.522 ns, slow setup -0.001/-0.001 hold 0.004/0.000, fast setup 2.395/0.000 hold -0.024/-0.091, slew 2 cap 6 fanout 0, 547 gates

The cell area after the tree fell from 1.757 mm2 (route run 8b) to
1.631 mm2, with the shared tie cells of the placement stage (2,118
``tiehi`` against 7,057; the 1,469 ``tielo`` cells drive macro pins and
stay).

The leaf rule reads the slew on placement parasitics right after the
builder, before the pads, the early-register heads and the legal
placement of the tree stage. On the tree stage's final database 948 of the
3,042 ``buf_4`` leaves read over 0.080 ns. After detailed routing 136 leaf
buffers (132 ``buf_4``, 1 ``buf_8``, 3 ``buf_16``) drove pins over the ECO
stage's 0.14 ns, and the ECO stage put 546 buffers beside 741 clock pins
(section 4), against 25 beside 31 pins in route run 8b. The extracted slew
stayed within 3% of the placement figure on the median leaf (within 11%
at the 90th percentile), so the excess comes from the steps after the
leaf rule, not from the route.

4 Route and ECO
===============

::

    groute: before repair, slow setup -5.378/-549.606 hold -0.284/-0.943, fast setup 2.466/0.000 hold -0.178/-2.064
    groute: after repair, slow setup -0.259/-0.640 hold 0.135/0.000, fast setup 2.598/0.000 hold 0.040/0.000
    groute: overflow 0, wire length 7941218 um, antenna nets 0, slow setup -0.402/-1.944 hold 0.078/0.000, fast setup 2.589/0.000 hold -0.098/-0.189, slew 13 cap 2 fanout 2
    detour: round 1, 15 misses, 4 drivers buffered, slow setup -0.599/-1.070 hold 0.111/0.000, fast setup 2.594/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0
    droute: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: before, slow setup -0.723/-40.510 hold 0.041/0.000, fast setup 2.611/0.000 hold -0.014/-0.020, slew 0 cap 4 fanout 2
    eco: 546 buffers beside 741 clock pins over 0.14 ns at the slow corner
    eco: repaired, slow setup -0.204/-13.577 hold 0.101/0.000, fast setup 2.611/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0
    eco: after, slow setup -0.289/-30.129 hold 0.008/0.000, fast setup 2.611/0.000 hold -0.007/-0.007, slew 0 cap 0 fanout 0

The worst path before the global-route repair was the ``u_cg_luma_align``
enable over a ``nor3_1`` on 0.37 pF of wire (-5.38 ns), which the repair
buffered. After the ECO stage the failing endpoints were the luma
``error_flag`` writes, from the write stage through the read of the
flag, an ``o21ai_1`` on 0.063 pF and a ``nor3_2`` on 0.140 pF of routed
wire (0.83 and 1.24 ns), to the broadcast of the new flag to the 256
flops. On route run 8b the same path had +0.015 ns at this point, with
7.70 ns of data path against 9.02 ns here.

5 Resize stage
==============

The resize stage, which sizes cells only, ended its first run at
-0.265 ns on its estimate with the error flag paths still failing; that
run was stopped before its route. It now also gives a logic cell a
``buf_8`` beside it when the cell's output slew is over 0.5 ns on a path
within the setup margin and its net spans more than 200 um. The first try
had no span rule, buffered three cells, and read::

    resize: after, slow setup -0.249/-0.249 hold 0.100/0.000, fast setup 2.606/0.000 hold 0.033/0.000, slew 0 cap 0 fanout 0

The error flag paths passed, but the third cell was a ``nand3_1`` with
one load 106 um away on the ``ahead_plan`` path of the chroma reader; the
legalizer put its buffer 138 um from the cell, on the far side of the
load, and that path fell to -0.249 ns. With the span rule the stage
buffers only the two error flag drivers.

The third run (commit bf594c9) buffered the two error flag drivers, and
after its sizing found the chroma reader's ``ahead_plan[1]`` still inside
the margin, with 7.4 ns of setup slack on the paths that it starts, and
put a delay cell ahead of its clock pin::

    resize: 2 logic cells on late paths over 0.50 ns of output slew and 200.0 um of net span
    resize: _74397_/Y drives its wire through a buffer
    resize: _74337_/Y drives its wire through a buffer
    resize: clock pin u_ref_cache.u_chroma.u_reader.ahead_plan[1]_reg/CLK padded for setup
    resize: repaired, slow setup 0.223/0.000 hold 0.100/0.000, fast setup 2.606/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0
    resize: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    resize: after, slow setup 0.122/0.000 hold 0.100/0.000, fast setup 2.606/0.000 hold 0.033/0.000, slew 0 cap 0 fanout 0

Both buffers stand within 4 um of their drivers. The second run, without
the delay cell, had read -0.078 ns on ``ahead_plan[1]`` after its route.

6 Final stage and area
======================

::

    final: func, insertion 2.983 ns, slow setup 0.122/0.000 hold 0.100/0.000, fast setup 2.606/0.000 hold 0.033/0.000, slew 0 cap 0 fanout 0
    final: shift, insertion 2.983 ns, slow setup 17.583/0.000 hold 0.100/0.000, fast setup 18.329/0.000 hold 0.033/0.000, slew 0 cap 0 fanout 0

Insertion rose from 2.760 ns at the tree stage to 2.983 ns, 17 ps inside
the 3.0 ns limit (2.950 ns on route run 8b); the ECO stage's buffers beside
741 clock pins add their delay to those pins.

The cells of the final database were counted by master (an OpenROAD Python
script, fillers and antenna cells left out) on route runs 8b and 9:

==============================  ==================  ==================
Cells (um2)                     Route run 8b        Route run 9
==============================  ==================  ==================
All cells                       1,850,419           1,737,034
``buf_16``                      203,167 (4,479)     58,152 (1,282)
``buf_8``                       78,168 (3,314)      96,212 (4,079)
``buf_4``                       23,790 (1,639)      67,742 (4,667)
Tie cells                       61,878 (8,526)      26,033 (3,587)
Hold delay cells (sd3)          24,886 (1,524)      30,732 (1,882)
Clock gates                     16,995 (551)        16,872 (547)
==============================  ==================  ==================

Sign-off run 9 counts 1,738,177 um2 of cells (antenna cells included) in
81,427 placed cells. With 1.200 mm2 of macros over 5.132 mm2 of core, the
final layout stands at 57.2% against 59.5% on route run 8b and the 53% of
the plan. The buffers
that the ECO stage put beside clock pins (546 ``buf_8``) and the hold cells
took back part of what the leaf sizing saved.

7 Sign-off
==========

Before ``make signoff`` the record figures were renewed with
``signoff run signoff/ardara_mc.toml --only placement,routing,power,slack,constrained,exceptions --record -j 4``
in a folder of its own, which wrote 12 figures to ``runs/signoff.csv``
(cell area 1.738 mm2, power 53.255 mW, setup +0.1224 ns, hold +0.0329 ns).

``make signoff`` (``SIGNOFF_JOBS=8``, commit 99c5b55) ran every step and
ended with 24 steps passed and 2 failed: the clock-gate walk (672 registers
behind their unit gate alone) and the sign-off run. The record file renewed
above was in the working tree when the run's ``record`` check read it (26
of 26 figures within 2%). Sign-off run 9 printed::

    SIGNOFF FAIL ardara_mc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

Its ``drc`` ran all 862 rules and passed in 3,905 s. The failed item is::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.57819 ns (at most 0.5), u_cmd_in.ready_q_reg/CLK at 1.405, mean 1.983; 1 of 299 port registers over

``u_cmd_in.ready_q`` is clocked 0.578 ns before the mean. Read from the
run's timing tables (the ``sink`` arrivals and the registers on port paths
as the ECO stage finds them), the other corners and ``axi_clk`` stay inside
0.5 ns (0.368 ns at the typical corner and 0.306 ns for ``axi_clk`` at the
slow corner the worst). The tree stage pads early port registers
to the mean on placement parasitics, but the ECO and resize stages mend
only late ones on the routed layout; route run 8b kept this register inside
the window, route run 9 did not. A delay cell ahead of an early port
register's clock pin in the resize stage, as it now pads a late register,
is the fix that is not written yet (row of ``signoff/pending``).

8 Before and after
==================

=========================================  ====================  ====================
Figure                                     Route run 8b          Route run 9
=========================================  ====================  ====================
Registers behind the unit gate alone       2,128                 672
Cell area, final (mm2)                     1.851                 1.738
Utilization                                59.5%                 57.2%
Placed cells                               85,261                81,427
Setup, slow, func (ns)                     +0.036                +0.122
Hold, fast (ns)                            +0.041                +0.033
Setup, slow, shift (ns)                    +18.033               +17.583
Insertion, slow (ns)                       2.950                 2.983
Register spread, core_clk (ns)             1.717                 1.782
Port register from the mean, core (ns)     0.482 (late)          0.578 (early, miss)
Clock-pin slew, typical (ps)               110.8                 95.5
Power, workload, typical (mW)              70.65                 53.25
Clock power (mW)                           31.11                 18.00
IR drop at 1.25 x full load (VDD, VSS)     0.70%, 0.69%          0.50%, 0.51%
Idle / partial power                       1.9%, 15.8%           2.4%, 14.5%
Sign-off verdict                           PASS                  FAIL (``clocks``)
=========================================  ====================  ====================

Route run 8b's figures are those of its release run and ``make signoff``
(*Release 1.1: route run 8*); route run 9's are those of sign-off run 9 and
the own checks of its ``make signoff``.

9 What is left
==============

- The early port register ``u_cmd_in.ready_q`` (0.578 ns against 0.5 ns).
- 672 registers behind their unit gate alone (section 2).
- Utilization at 57.2% against 53%; the rest of the growth lies in the scan
  and repair buffers (*Ardara-MC specification*, section 7.2).
- The leaf rule of the tree stage reads its slew before the later steps of
  that stage, which then loaded 948 ``buf_4`` leaves over 0.080 ns; the ECO
  stage's 546 clock-pin buffers mended them and put the latest register's
  leaf stage at 1.089 ns against its 0.70 ns budget.
- Insertion (2.983 ns) and register spread (1.782 ns) are within 17 and
  18 ps of their limits.
- Route run 9 was not built from an empty build folder.
