=========================================
Sign-off run 4: route run 4
=========================================

1 Run
=====

Two runs of ``signoff run signoff/ardara_mc.toml`` on the final database
and GDS of route run 4 (RTL of commit 5e32c19, flow of commit 1a12875),
started together: every check but ``drc`` with ``--only``, ``-j 8
--record``, and ``drc`` alone with ``--only drc`` in a folder of its own
(section 5).
The first printed::

    SIGNOFF FAIL ardara_mc (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

``slack`` failed only on its pending row, which no longer had a miss under
it (``nothing fails under the pending row ardara_mc:slack: remove the
row``): setup and hold pass in both modes at every corner. The pending list
was brought level with the run (row removed, the other rows given this
run's figures), and ``--only slack,clocks,electrical`` in a folder of its
own then ran on the same database (section 4). The figures are recorded
in ``runs/signoff.csv``.

2 Result
========

===============================  ======================  ======================
Figure                           Sign-off run 3          Sign-off run 4
===============================  ======================  ======================
Setup, slow, func (ns)           -5.283 (269 endpoints)  +0.262
Setup, slow, shift (ns)          +17.714                 +18.093
Hold, fast (ns)                  -0.168 (4 endpoints)    +0.041
Slew and capacitance, slow       29 and 13               0 and 3 (SRAM outputs)
Clock-pin slew, typical (ps)     772 on 38 pins          301 on 21 pins
Port-register skew, slow (ns)    0.77 core, 0.98 AXI     0.496 core, 0.536 AXI
                                                         (1 of 107 over)
Clock latency, sign-off (ns)     n/r                     1.966
IR drop, worst rail              0.30%                   0.32% (VDD)
Power, workload (mW)             65.6                    68.8
Clock power, workload (mW)       27.5                    31.1
Placed cells                     84,978                  82,430
Cell area (mm2)                  1.815                   1.786
Utilization                      58.7%                   58.2%
Mutants, all and control         90% and 85%             90% and 90%
===============================  ======================  ======================

Passed: lock, design, size, bench (16 of 16), coverage (99.86% of lines),
mutants (27 of 30 and 18 of 20), gatesim (24 of 24), equiv, rtl,
structure, crossings (8 of 8), placement, macros, grid, routing, antenna,
power, ir, lvs, corners, parasitics, sdc, constrained, exceptions and
goals.

Open:

- ``electrical``: three SRAM data outputs over their 64 fF limit at the
  slow corner (``u_bank_chroma0`` ``A_DOUT[38]`` at 73.19 fF,
  ``u_bank_luma3`` ``A_DOUT[52]`` at 67.54 fF, and a third), one at the
  typical corner. The antenna diodes on those nets count as capacitance.
- ``clocks``: clock-pin slew of 301 ps at the typical corner on 21 of
  13,747 pins, all below clones of the fill FIFO word gates; ``axi_clk``
  port-register skew of 0.536 ns against 0.5 ns at the slow corner, on one
  of 107 port registers (``fill_storage[1005]``). ``core_clk`` passes at
  0.496 ns, with 4 ps to spare.

The clock power rose from 27.5 to 31.1 mW with the 228 gate clones and
their trees. The clones hold every register behind a register-group gate
as before.

3 Mutants
=========

The bench now compares each run's luma and chroma burst totals with the
reference model's two-way LRU misses, which killed mutant 102 (the luma
``lru_write`` stuck at 1: workload 1,699 bursts against 1,693). Five
survivors make no difference at the ports. The arguments below were made
by reading the RTL and by port traces of all twelve runs with each mutant;
they are not formal proofs.

- 10 and 13 (a synchronizer output and ``sample_valid`` never reset): each
  flop loads its input, which is held at 0, on the first clock edge inside
  the reset, and the minimum reset is 8 cycles of both clocks.
- 24 (the ``luma_align`` unit gate's clock inverted): at zero delay the
  unit captures on the falling edge, which moves the luma path by half a
  cycle with the same data and order. The specification bounds latency
  and rate only from above.
- 93 (``ref_cache`` busy stuck at 1): it keeps three unit clock gates open,
  which changes power only.
- 108 (chroma ``victim_free`` with ``preferred`` inverted): it differs only
  where the LRU way is locked and the other way free, which the lock order
  rules out; the probe counted no such cycle in either cache.

4 Checks with the pending list brought level
============================================

``signoff run signoff/ardara_mc.toml --only slack,clocks,electrical -j 4``
in a folder of its own, on the same database, after the pending list was
updated::

    OPEN  electrical   15 of 19 items passed, 685 s
    PASS  slack        36 of 36 items passed, 686 s
    OPEN  clocks       13 of 16 items passed, 1019 s

With the other checks of section 2 passed, every check but ``drc``
(section 5) stands passed or open on the pending list. This is the sum of
two runs on one database, not one whole run.

5 DRC
=====

``signoff run signoff/ardara_mc.toml --only drc`` in a folder of its own,
on the GDS of route run 4::

    PASS  drc          3 of 3 items passed, 6121 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

No shape of the database is missing from the GDS, no cell differs, and the
kit's 862 KLayout rules leave no marker. The same check on route run 3's
GDS, run in the same way while route run 4 was being built, also passed
(3 of 3 items, 6487 s). With this, every check of sign-off has run on route
run 4's database and GDS, in three runs, and each passed or is open on the
pending list: the verdict of one whole run would be SIGNOFF OPEN, which has
not been shown by one whole run.

6 Own checks on route run 4
===========================

Each ran on the final database of route run 4 with every flow stage
marked old (``-o``), so that none was rebuilt.

=============================  =======  ==============================================
Check                          Result   Figure
=============================  =======  ==============================================
``make scan-shift``            pass     all 12 chains flush, 1,145 to 1,146 flops
``make scan-shift-fault``      fails    chain 3 fails alone, as it must
``make clock-report``          fail     insertion 2.857 ns passes; spread 1.841 ns
                                        against 1.8 ns, clock-pin slew 301 ps (AXI)
                                        and 211 ps (core) against 150 ps
``make clock-report-fault``    fails    16.529 ns damaged against 2.857 ns, as it must
``make power-report``          pass     idle 1.9% of full-load cells (1.17 against
                                        60.49 mW), partial 15.8% of the block (10.78
                                        against 68.16 mW; macro share an estimate)
``make power-report-fault``    fails    idle at 100% of full load, as it must
``make ir-report``             pass     0.73% on VDD and 0.68% on VSS at 1.25 times
                                        full load, limit 2%
``make ir-report-fault``       fails    VSS 3.09% with one feed point a rail, as it must
``make check-floorplan``       pass     every target, chains 0.1% apart
``make clock-gates``           fail     2,128 registers behind the unit gate alone,
                                        none ungated (counts as route run 3)
``make clock-gates-fault``     fails    the moved register is listed, as it must
``make gate-enables``          pass     all 12 unit gates met, least setup 1.111 ns
                                        (``u_cg_cmd_in``)
``make handoff-check``         pass     0 problems; model against flat analysis
                                        within 9.2 ps (fast, ``axi_clk``
                                        clock-to-output), tolerance 10 ps
``make handoff-fault``         fails    scaled arc and missing LEF pin, as it must
=============================  =======  ==============================================

``make macro-idle`` (12 macros checked over 4,974 idle and 8,802 partial
window cycles; its fault case fails as it must), ``make hit-latency`` (7
cycles, in one line and over two) and ``make reset-x`` (no control output
unknown in 400 cycles) read the RTL, which is unchanged since commit
5e32c19, and ran on the testbench of commit 06a4f97. ``make signoff`` was
not run whole from a clean checkout.

Sign-off's ``power`` gives 68.81 mW for the workload window and ``make
power-report`` 68.16 mW for the same window and corner; the two annotate a
different number of pins (282,391 against 283,979).
