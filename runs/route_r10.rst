============
Route run 10
============

1 Run
=====

Route run 10 is the whole flow, synthesis to GDS, built from an empty
build folder in a fresh clone, with 4 threads a session, 12 in detailed
routing and 8 in the detailed routing of the ECO and resize stages. It takes on the one item
that sign-off run 9 failed, the port register ``u_cmd_in.ready_q`` clocked
0.578 ns before the ``core_clk`` mean against 0.5 ns.

- Synthesis to the ECO stage ran at commit 38878a1, whose inputs to those
  stages are the same as at every later commit of this run (the content
  hashes of the stage inputs did not change).
- Route run 10a: the resize stage of commit bb63095, then the final stage
  and the GDS. Its clock report failed on one register over the insertion
  limit (section 3), and its ``make signoff`` was stopped during the
  sign-off run.
- Route run 10b: the resize stage of commit 080d1aa on the same ECO
  database, the final stage, the GDS and ``make signoff`` at commit 080d1aa,
  with the record file of commit 01fb6c5 (section 5).

Every stage before the resize stage has the same input hash as in route
run 9, and the tree stage printed the same line. Global routing did not
give the same result: before its repair it read -3.207 ns here and
-5.378 ns in route run 9, and after the ECO stage setup stood at
+0.008 ns against -0.289 ns. The two tree databases differ in their bytes
although their figures agree. The cause was later traced to the mirroring
step at the end of the tree stage (*Repeatable stage builds*).

2 Early port register
=====================

Sign-off measures a port register at the midway of its early and late
clock arrivals against the mean that the SDC's ``mean_clock_arrival``
gives. The flow's own timing of route run 9's final database gives the same
figures as sign-off run 9 (``u_cmd_in.ready_q`` at 1.405 ns, mean 1.983 ns
at the slow corner). The resize stage now measures every port register in
the same way at each corner, on the ECO stage's extraction, and puts a
delay cell ahead of the clock pin of each one that lies more than 0.35 ns
before the mean, with the next longer delay cell where the first leaves it
outside. On route run 9's ECO database::

    resize: port register u_cmd_in.ready_q_reg/CLK 0.578 ns before its clock's mean
    resize: port register u_cmd_in.ready_q_reg/CLK padded by sg13g2_dlygate4sd2_1 early_port_pad25654, now 0.310 ns before the mean

and ``signoff run --only clocks`` on the resulting final database passed
port skew, failing only on the pending row that no longer had a miss
under it::

    FAIL  clocks       16 of 17 items passed, 386 s
            fail pending/port_skew/func/slow_1p08V_125C/core_clk: nothing fails under the pending row ...: remove the row

The row left the pending list. In route run 10 the same register read
0.567 ns and was padded to 0.301 ns.

3 Insertion delay
=================

Route run 10a's final stage and clock report read::

    final: func, insertion 3.081 ns, slow setup 0.126/0.000 hold 0.137/0.000, fast setup 2.613/0.000 hold 0.002/0.000, slew 0 cap 0 fanout 0
    clock_report: FAIL core_clk insertion delay 3.081 ns at the slow corner is over the limit of 3.000 ns (u_ref_cache.u_luma.stage_data[19]_reg/CLK)

Only this register was later than 2.90 ns. Its clock path ends in
``clock_leaf_58``, a ``buf_4`` at the far end of 0.29 pF of leaf wire,
which drives 0.147 pF through 0.392 ns with 0.248 ns of slew, and in the
``buf_8`` that the ECO stage put beside the clock pin for that slew
(0.181 ns). This is the leaf-rule weakness of route run 9: the rule sizes
leaf buffers on placement parasitics before the rest of the tree stage.

The resize stage now takes every register over 2.95 ns and sizes the
buffers between it and its group gate one step up, from the register
upwards, keeping a size only where it makes the register earlier. A first
try on route run 10a's ECO database sized the clock-pin buffer to
``buf_16``, which loaded the weak leaf and made the register 11 ps later,
so a size that does so is now taken back. Route run 10b::

    resize: register clock pin u_ref_cache.u_luma.stage_data[19]_reg/CLK at 3.081 ns at the slow corner
    resize: clock_pin_buffer25493 kept at sg13g2_buf_8, u_ref_cache.u_luma.stage_data[19]_reg/CLK later at sg13g2_buf_16
    resize: clock_leaf_58 to sg13g2_buf_8, u_ref_cache.u_luma.stage_data[19]_reg/CLK at 2.911 ns
    resize: 0 register clock pins over 3.0 ns at the slow corner after the route
    final: func, insertion 2.890 ns, slow setup 0.126/0.000 hold 0.137/0.000, fast setup 2.613/0.000 hold 0.002/0.000, slew 0 cap 0 fanout 0

The latest register is now ``stage_data[40]`` of the same cache at
2.890 ns, and the spread of ``core_clk`` fell from 1.782 ns (route run 9)
to 1.536 ns.

A trial of the cause itself, outside the flow, sized every leaf buffer
one step up again at the end of the tree stage where its pins read over
0.080 ns on the legal tree (936 of 3,299 leaves; 128 stayed over). The
tree stage then read 2.763 ns of insertion and a register spread of
1.513 ns, and global route -0.818 ns after its repair against -0.397 ns
without the change, with 1.3% more wire. It was not taken and not
routed further.

4 Hold
======

The resize stage's repair ended at +0.040 ns of hold at the fast corner on
its estimate, and the route of the changed nets left +0.002 ns on the scan
link from ``u_addr_map.chroma_part[87]`` to the ``SCD`` pin of
``u_ref_cache.u_luma.read_job[51]``, in both route runs 10a and 10b. Sign-off
reads +0.0019 ns on that database. It meets the limit with less margin than
route run 9 (+0.033 ns).

5 Sign-off
==========

Before the sign-off run's ``record`` check read it, the record figures were
renewed on route run 10b's database with ``signoff run
signoff/ardara_mc.toml --only placement,routing,power,slack,constrained,exceptions --record -j 4``
in a folder of its own, which wrote 12 figures to ``runs/signoff.csv``
(commit 01fb6c5; cell area 1.737 mm2, power 53.338 mW, setup +0.1258 ns,
hold +0.0019 ns).

``make signoff`` (``SIGNOFF_JOBS=8``) at commit 080d1aa in the fresh clone
ran 31 steps in 83 minutes and ended with 30 passed and 1 failed, the
clock-gate walk (672 registers behind their unit gate alone, row
``clock_gates`` of the pending list). Sign-off run 10 printed::

    SIGNOFF PASS ardara_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``drc`` ran all 862 rules and passed in 3,544 s, ``lvs`` passed, and
``record`` compared 26 of 26 figures within 2%. The mutant check passed
at 86.7% and 90% (control) with the same six survivors as sign-off run 9,
of which the project's own checks now catch all but mutant 108
(*Surviving mutants of sign-off run 9*).

Port skew now has its worst register on the late side:
``u_list_builder.u_stores.store_luma_base64[322]``, 0.490 ns after the
``core_clk`` mean at the slow corner against 0.5 ns. The ECO stage moves a
port register up its branch when it is more than 0.35 ns late on its own
estimate, and it did not move this one. The ECO stage's own figure for it
was not read. The resize stage pads only early port registers and mends no
late one, which leaves 10 ps of margin here.

The project's own checks in ``make signoff`` on route run 10b:

===============================  ======  ==============================================
Check                            Result  Figure
===============================  ======  ==============================================
``make clock-report``            pass    insertion 2.890 ns, spread 1.536 ns, clock-pin
                                         slew 100 ps (``core_clk``) and 79 ps
                                         (``axi_clk``) at the typical corner
``make power-report``            pass    idle 2.3%, partial 14.4%, full load 52.68 mW
``make ir-report``               pass    0.51% on VDD and on VSS at 1.25 times full load
``make gate-enables``            pass    least unit-gate enable setup 1.272 ns
                                         (``u_cg_cmd_in``)
``make clock-gates``             fail    672 registers behind their unit gate alone
``make scan-shift``              pass    12 chains of 1,145 to 1,146 flops
``make macro-idle``              pass    no SRAM selected, no gate enable set and no
                                         gate output out of phase in the idle windows
``make reset-async``             pass    180 register checks
``make victim-choice``           pass    12 runs
===============================  ======  ==============================================

Every check's fault case failed as it must.

The release run ``signoff run signoff/ardara_mc.toml --release -j 8`` at
commit 01fb6c5, in a folder of its own on the same database and GDS, took
1,295 s and printed::

    SIGNOFF PASS ardara_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``drc`` ran the deck's main rules only, since a release of over 10,000
cells leaves out the extra rules, and the full deck had passed in sign-off
run 10. Its figures equal those of sign-off run 10.

6 Before and after
==================

The table below compares route run 9 (sign-off run 9 and its own checks)
with route run 10b (sign-off run 10 and its own checks).

=========================================  ====================  ====================
Figure                                     Route run 9           Route run 10b
=========================================  ====================  ====================
Sign-off verdict                           FAIL (clocks)         PASS
Port register from the mean, core (ns)     0.578 (early, miss)   0.490 (late)
Setup, slow, func (ns)                     +0.122                +0.126
Hold, fast (ns)                            +0.033                +0.002
Setup, slow, shift (ns)                    +17.583               +17.531
Insertion, slow (ns)                       2.983                 2.890
Register spread, core_clk (ns)             1.782                 1.536
Clock-pin slew, typical (ps)               95.5                  99.9
Cell area, final (mm2)                     1.738                 1.737
Utilization                                57.2%                 57.2%
Placed cells                               81,427                81,445
Power, workload, typical (mW)              53.25                 53.34
Clock power (mW)                           18.00                 18.07
IR drop at 1.25 x full load (VDD, VSS)     0.50%, 0.51%          0.51%, 0.51%
Registers behind the unit gate alone       672                   672
=========================================  ====================  ====================

``route_r10.png`` is route run 10b's layout and ``ir_r10.png`` its static
IR drop at 1.25 times full load, drawn by ``make ir-map``.
