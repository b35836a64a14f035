=========================================
Sign-off run 5: route run 5
=========================================

1 Run
=====

One whole run of ``signoff run signoff/ardara_mc.toml -j 8 --record`` on
the final database and GDS of route run 5 (RTL of commit 5e32c19, ECO stage
of commit d2bdd9d), with the pending list of commit 646e1d9. It printed::

    SIGNOFF OPEN ardara_mc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

A first whole run with the pending list of sign-off run 4 was stopped after
its ``clocks`` check had failed only on its pending row (``nothing fails
under the pending row ardara_mc:clocks: remove the row``). The row was
removed, the ``electrical`` row given this run's figure, and the run started
again. The figures are recorded in ``runs/signoff.csv``.

2 Result
========

===============================  ======================  ======================
Figure                           Sign-off run 4          Sign-off run 5
===============================  ======================  ======================
Setup, slow, func (ns)           +0.262                  +0.131
Setup, slow, shift (ns)          +18.093                 +18.085
Hold, fast (ns)                  +0.041                  +0.041
Capacitance, slow                3 SRAM outputs          1 SRAM output (64.2 fF)
Clock-pin slew, typical (ps)     301 on 21 pins          132, none over
Port-register skew, slow (ns)    0.496 core, 0.536 AXI   0.496 core, 0.242 AXI
Clock latency, sign-off (ns)     1.966                   1.966
IR drop, worst rail              0.32% (VDD)             0.32% (VDD)
Power, workload (mW)             68.81                   68.80
Clock power, workload (mW)       31.05                   31.05
Placed cells                     82,430                  82,462
Cell area (mm2)                  1.786                   1.787
Utilization                      58.2%                   58.2%
DRC (862 rules)                  pass, own run           pass, 6481 s
===============================  ======================  ======================

Passed: lock, design, size, bench (16 of 16), coverage (99.86% of lines,
98.66% of branches), mutants (90% and 90%), gatesim (24 of 24), equiv, rtl,
structure, crossings (8 of 8), placement, macros, grid, routing, antenna,
power, ir, lvs, drc, corners, parasitics, slack, clocks, sdc, constrained,
exceptions and goals.

Open:

- ``electrical``: one SRAM data output over its 64 fF limit at the slow
  corner, ``u_bank_luma2`` ``A_DOUT[43]`` at 64.2 fF. The ECO stage's own
  extraction put the same pin under 64 fF, so its second round did not
  buffer it. The stage now finds SRAM outputs with 5% more capacitance,
  which flags this pin and two more on route run 5's ECO database; that
  change has not been run.

The ``clocks`` check passes: clock-pin slew, and the port registers of both
clocks within 0.5 ns of the mean at every corner.

3 Own checks on route run 5
===========================

Each ran on the final database of route run 5 with every flow stage marked
old (``-o``), so that none was rebuilt. The hand-off views were removed
first, since their rule reads the final database, which ``-o`` marks old.

=============================  =======  ==============================================
Check                          Result   Figure
=============================  =======  ==============================================
``make scan-shift``            pass     all 12 chains flush, 1,145 to 1,146 flops
``make scan-shift-fault``      fails    chain 3 fails alone, as it must
``make clock-report``          pass     insertion 2.896 ns, spread 1.673 ns,
                                        clock-pin slew 132 ps (AXI) and 102 ps
                                        (core) at the typical corner
``make clock-report-fault``    fails    16.530 ns damaged against 2.896 ns, as it must
``make power-report``          pass     idle 1.9% of full-load cells (1.17 against
                                        60.48 mW), partial 15.8% of the block (10.78
                                        against 68.15 mW; macro share an estimate)
``make power-report-fault``    fails    as it must
``make ir-report``             pass     0.73% on VDD and 0.68% on VSS at 1.25 times
                                        full load, limit 2%
``make ir-report-fault``       fails    VSS 3.09% with one feed point a rail, as it must
``make clock-gates``           fail     2,128 registers behind the unit gate alone,
                                        none ungated
``make clock-gates-fault``     fails    the moved register is listed, as it must
``make gate-enables``          pass     all 12 unit gates met, least setup 1.111 ns
                                        (``u_cg_cmd_in``)
``make handoff-check``         pass     0 problems; model against flat analysis
                                        within 9.2 ps (fast, ``axi_clk``
                                        clock-to-output), tolerance 10 ps
``make handoff-fault``         fails    missing LEF pin, as it must
=============================  =======  ==============================================

``make check-floorplan`` reads the placed database, which route run 5 did
not change, and was not run again. ``make macro-idle``, ``make hit-latency``
and ``make reset-x`` read the RTL, which is unchanged since commit 5e32c19,
and were not run again. ``make ir-map`` drew the drop of both rails
(``ir_r5.png``). ``make signoff`` was not run whole from a clean checkout,
and the rebuild of route run 5's record, section 5, did not close.
