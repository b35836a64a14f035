==========================
Release 1.0: route run 7
==========================

1 Runs
======

Release 1.0 is commit 16d112c. Its design files, flow and constraints are
those of commit e85bf9b; the release commit adds the sign-off record of
route run 7 and a longer sign-off time-out. Three sign-off runs read route
run 7's final database and GDS in the clean clone that built it
(*Route run 7*, section 1):

============================  ==========  ===================================================
Run                           Commit      Command
============================  ==========  ===================================================
Record run                    e85bf9b     ``signoff run --only placement,routing,power,slack,constrained,exceptions --record -j 6``
Sign-off run 7                e85bf9b     ``make signoff`` (``signoff run -j 8`` beside the own checks)
Release run                   16d112c     ``signoff run --release -j 4``
============================  ==========  ===================================================

The record run renewed ``runs/signoff.csv`` in the clone, and the release
commit carries that file. ``make signoff`` had started its sign-off run 14 s
before the record run wrote it, and its ``record`` check compared with the
renewed file (26 of 26 figures within 2%). The runs shared the machine with
the own checks of ``make signoff``, so every core was busy for most of their
length.

Sign-off run 7 printed::

    SIGNOFF FAIL ardara_mc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

Its ``drc`` ran all 862 rules of the deck, the extra rules included, and
passed in 5,668 s. ``make signoff`` ended with 23 steps passed and 2
failed: the clock-gate walk and the sign-off run.

The release run printed::

    SIGNOFF FAIL ardara_mc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

It took 3,014 s. Every check but ``clocks`` passed, ``record`` among them
(26 of 26 figures within 2% of the renewed record), ``rtl`` (7 of 7 items,
3,014 s) and ``drc`` with the 590 main rules of the deck (3 of 3 items, 2,484
s; a release of more than 10,000 cells leaves out the extra rules). The
pending list of the release commit did not yet hold the ``clocks`` row, so
the verdict is FAIL and not OPEN.

2 Figures
=========

The figures of the release run on route run 7 are given below beside those
of sign-off run 5 on route run 5.

===============================  =========================  ============================
Figure (sign-off)                Sign-off run 5             Release run, route run 7
===============================  =========================  ============================
Setup, slow, func (ns)           +0.131                     +0.031
Setup, slow, shift (ns)          +18.085                    +18.033
Hold, fast (ns)                  +0.041                     +0.041
Slew and capacitance misses      1 SRAM output (64.2 fF)    none
Port-register skew, slow (ns)    0.496 core, 0.242 AXI      0.535 core (miss), 0.233 AXI
Clock-pin slew, typical (ps)     132                        111
Power, workload (mW)             68.80                      70.65
Clock power, workload (mW)       31.05                      31.10
Placed cells                     82,462                     85,260
Cell area (mm2)                  1.787                      1.851
Utilization                      58.2%                      59.5%
Wire length (m)                  6.280                      6.354
IR drop, worst rail              0.32% (VDD)                0.31% (VDD)
DRC                              pass, 862 rules, 6481 s    pass, 862 rules in sign-off run 7, 590 in the release run
===============================  =========================  ============================

3 Open items
============

The ``clocks`` check fails on one port register of ``core_clk``::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.53476 ns (at most 0.5), u_ref_cache.u_luma.stage_data[143]_reg/CLK at 2.511, mean 1.977; 1 of 299 port registers over

The ECO stage found the same register late (2.647 ns against its own mean
of 2.076 ns) but left it::

    eco: port register u_ref_cache.u_luma.stage_data[143]_reg/CLK at 2.647 ns (mean 2.076) has no net above it within the window

The register's clock comes from a leaf buffer 140 um to its north. The net
above that leaf (``clknet_0_clock_gate_clone_79_net``) already carries the
8 loads that the fanout limit allows, and the net above that is the output
of the group gate clone itself, onto which the stage no longer moves a
register (*Route run 5*, section 3). The fix is to let the stage move such
a register onto another buffered net below the same gate, near the register
and within the window. That change has not been written or run. The row
``ardara_mc:clocks:port_skew/func/slow_1p08V_125C/core_clk`` now stands in
``signoff/pending`` with this figure, after the three runs.

4 Own checks
============

``make signoff`` ran every own check on route run 7 beside sign-off run 7:

=============================  =======  ==============================================
Check                          Result   Figure
=============================  =======  ==============================================
``make handoff-check``         pass     Liberty port timing within 1.7 ps of the flat
                                        analysis at every corner (tolerance 10 ps)
``make handoff-fault``         fails    as it must
``make scan-shift``            pass     all 12 chains flush
``make scan-shift-fault``      fails    as it must
``make clock-report``          pass     insertion 2.951 ns, spread 1.718 ns,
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
``make ir-map``                done     ``ir_r7.png``
``make reset-x``               pass     no control output unknown in 400 cycles
``make hit-latency``           pass     7 cycles
``make check-floorplan``       pass     1,145 to 1,146 flops, 0.1% apart
``make clock-gates``           FAIL     2,128 registers behind their unit gate alone
``make clock-gates-fault``     fails    as it must
``make gate-enables``          pass     least setup slack 1.080 ns (``u_cg_cmd_in``)
``make macro-idle``            pass     no SRAM selected in 4,974 (idle) and 8,802
                                        (partial) window cycles
=============================  =======  ==============================================

Each fault case named above was run by ``make signoff`` and failed on its
damaged input, as it must (``make reset-x-fault``, ``make hit-latency-fault``,
``make check-floorplan-fault`` and ``make macro-idle-fault`` as well).
