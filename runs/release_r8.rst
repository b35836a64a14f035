==========================
Release 1.1: route run 8
==========================

1 Runs
======

Release 1.1 is commit f919b15. Its design files, flow and constraints are
those of commit 16ed0a9; the release commit removes the port-skew row from
the pending list. Both runs read route run 8b's final database and GDS in
the clean clone that built it from an empty build folder (*Route run 8*,
section 1):

============================  ==========  ===================================================
Run                           Commit      Command
============================  ==========  ===================================================
Sign-off run 8                f919b15     ``make signoff`` (``signoff run -j 8`` beside the own checks)
Release run                   f919b15     ``signoff run --release -j 3 --out build/signoff_release``
============================  ==========  ===================================================

The release run started 8 minutes after ``make signoff``, when its hand-off
views were written, and shared the machine with it. It printed::

    SIGNOFF PASS ardara_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 2,872 s. ``record`` passed with 26 of 26 figures within 2% of
``runs/signoff.csv`` as it stands since release 1.0, so that file was not
written again. ``drc`` ran the 590 main rules of the deck and passed (a
release of more than 10,000 cells leaves out the extra rules). ``rtl``
passed 7 of 7 items, ``lvs`` 12 of 12, ``mutants`` 90% of all and 90% of
control mutants.

Sign-off run 8, the ``signoff run -j 8`` of ``make signoff``, printed the
same verdict::

    SIGNOFF PASS ardara_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``drc`` ran all 862 rules of the deck, the extra rules included, and
passed in 4,120 s; its ``record`` passed with 26 of 26 figures within 2%.
``make signoff`` ended with 24 steps passed and 1 failed, the clock-gate
walk (section 3), and so exited with an error. The whole of ``make signoff``,
from the GDS on, took 77 minutes; the flow before it took about 1 hour 56 minutes
from synthesis to GDS.

2 Figures
=========

The figures of the release run on route run 8b are given below beside those
of the release run on route run 7.

===============================  ============================  ============================
Figure (sign-off)                Release run, route run 7      Release run, route run 8b
===============================  ============================  ============================
Verdict                          FAIL (``clocks``)             PASS
Setup, slow, func (ns)           +0.031                        +0.036
Setup, slow, shift (ns)          +18.033                       +18.033
Hold, fast (ns)                  +0.041                        +0.041
Slew and capacitance misses      none                          none
Port-register skew, slow (ns)    0.535 core (miss), 0.233 AXI  0.482 core, 0.234 AXI
Clock-pin slew, typical (ps)     111                           110.8
Power, workload (mW)             70.65                         70.65
Clock power, workload (mW)       31.10                         31.11
Placed cells                     85,260                        85,261
Cell area (mm2)                  1.851                         1.851
Utilization                      59.5%                         59.5%
Wire length (m)                  6.354                         6.354
IR drop, worst rail              0.31% (VDD)                   0.31% (VDD)
DRC                              pass, 590 rules               pass, 590 rules
===============================  ============================  ============================

3 Own checks
============

``make signoff`` ran every own check on route run 8b beside sign-off run 8:

=============================  =======  ==============================================
Check                          Result   Figure
=============================  =======  ==============================================
``make handoff-check``         pass     Liberty port timing within 1.7 ps of the flat
                                        analysis at every corner (tolerance 10 ps)
``make handoff-fault``         fails    as it must
``make scan-shift``            pass     all 12 chains flush
``make scan-shift-fault``      fails    as it must
``make clock-report``          pass     insertion 2.950 ns, spread 1.717 ns,
                                        clock-pin slew 88 ps (``axi_clk``) and 111 ps
                                        (``core_clk``) at the typical corner
``make clock-report-fault``    fails    as it must
``make power-report``          pass     idle 1.9% of full-load cells (1.18 against
                                        62.33 mW), partial 15.8% of the block (11.08
                                        against 69.99 mW; macro share an estimate)
``make power-report-fault``    fails    as it must
``make ir-report``             pass     0.70% on VDD and 0.69% on VSS at 1.25 times
                                        full load (estimate on SRAM Liberty power)
``make ir-report-fault``       fails    as it must
``make ir-map``                done     ``ir_r8.png``
``make reset-x``               pass     no control output unknown in 400 cycles
``make hit-latency``           pass     7 cycles, with the first row in one line and
                                        over two lines
``make check-floorplan``       pass     1,145 to 1,146 flops, 0.1% apart
``make clock-gates``           FAIL     2,128 registers behind their unit gate alone
``make clock-gates-fault``     fails    as it must
``make gate-enables``          pass     least setup slack 1.079 ns (``u_cg_cmd_in``)
``make macro-idle``            pass     no SRAM selected in 4,974 (idle) and 8,802
                                        (partial) window cycles
=============================  =======  ==============================================

Each fault case named above was run by ``make signoff`` and failed on its
damaged input, as it must (``make reset-x-fault``, ``make hit-latency-fault``,
``make check-floorplan-fault`` and ``make macro-idle-fault`` as well).

4 Open items
============

The clock-gate walk fails, as on route runs 3 to 7, and stands in the
pending list with its figure (*Clock gates of route run 3*). Utilization is
59.5% against the plan's 53%. Setup slack (+0.036 ns) and the port-register
skew of ``stage_data[143]`` (18 ps inside its limit) leave little margin.
