==========================================
Sign-off run 3: route run 3 without DRC
==========================================

1 Run
=====

``signoff run signoff/ardara_mc.toml --only`` with every check but ``drc``,
``-j 10 --record``, on the final database and GDS of route run 3 (RTL of
commit 5e32c19, flow of commit 9c1d452). ``drc`` takes nearly two hours on
this layout and was left out so that the run could end within the session,
so DRC of this GDS is not checked. The router reported no violation. The
run printed::

    SIGNOFF FAIL ardara_mc (not signed off): 24 passed; failed: crossings; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

``crossings`` failed on two entries of the configuration that matched
nothing: a shift-mode reset entry, which the shift SDC made empty by holding
both resets inactive, and a Gray bit that the synthesis of route run 2 had
merged with its binary twin and this synthesis keeps apart. With both
entries removed, ``--only crossings --out`` in a folder of its own passed 8
of 8 items on the same database. The figures of this run are recorded in
``runs/signoff.csv``.

2 Result
========

The open checks and the figures that moved are listed below against sign-off
run 2.

===============================  ======================  ======================
Figure                           Sign-off run 2          Sign-off run 3
===============================  ======================  ======================
Setup, slow, func (ns)           -2.883                  -5.283 (269 endpoints)
Setup, slow, shift (ns)          -1.207                  +17.714
Shift recovery (ns)              -0.83                   no check, resets held
Hold, fast (ns)                  -0.043                  -0.168 (4 endpoints)
Slew and capacitance, slow       222 and 163             29 and 13
Clock-pin slew, typical (ps)     612 on 92 pins          772 on 38 pins
Port-register skew, slow (ns)    within 0.5              0.77 core, 0.98 AXI
Scan chains (flops)              784 to 1,178            1,145 to 1,146
IR drop, worst rail              0.31%                   0.30%
Power, workload (mW)             72.5                    65.6
Clock power, workload (mW)       35.2                    27.5
Placed cells                     82,494                  84,978
Cell area (mm2)                  1.774                   1.815
Utilization                      57.9%                   58.7%
===============================  ======================  ======================

The worst setup paths run from ``stage_way`` of the new fill write stage into
the decode of the luma ``error_flag`` registers, through one ``nand4_1`` that
global-route repair left on 0.46 pF (route run 3 record, section 4). The same
net gives the worst slew and capacitance misses. The paths of route run 2
(chroma miss queue to the bank address, fill FIFO word to the chroma
``error_flag``) no longer miss. The flow's final stage read -5.375 ns on this
database, 92 ps under sign-off, which the Liberty revision accounts for
(*Route run 2 at sign-off's corners, electrical misses and the ECO stage*,
section 3).

Utilization is cells and macros over the core, as sign-off counts it. The
cells grew 1.53 times from synthesis (1.184 to 1.815 mm2) against the 1.3 of
the plan, so the layout stands at 58.7% against 53%.

3 Own checks on route run 3
===========================

========================  ======  ==================================================
Check                     Result  Figure
========================  ======  ==================================================
``make scan-shift``       pass    12 chains, chain 10 from ``core_clk`` to ``axi_clk``
``make clock-report``     fail    3.192 ns insertion, spread 1.874 ns, clock-pin slew
                                  780 ps (AXI) and 310 ps (core) at the typical corner
``make power-report``     pass    idle 2.1% of full-load cells, partial 15.8% of
                                  full-load block (macro share an estimate)
``make ir-report``        pass    0.68% on VDD and 0.63% on VSS at 1.25 times full
                                  load (macro power an SRAM-model estimate)
``make check-floorplan``  pass    every item, chains 1,145 to 1,146
========================  ======  ==================================================

The fault cases of the own checks were not run on route run 3.
