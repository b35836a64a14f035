============================
Release 2.0: route run 13
============================

1 Runs
======

Release 2.0 is commit 3d9d769, the first release on the fixed outline of
the redrawn die (specification, section 7.2): 538 rows of 5691 sites, a
die of 2792.16 x 2094.12 um at 4:3. Route run 13 is its release build:
``make signoff`` in a fresh clone of commit 3d9d769 beside the folder of
the locked limits, with an empty build folder and the Makefile's thread
counts. Both runs below read the clone's build folder:

============================  ==========  ===================================================
Run                           Commit      Command
============================  ==========  ===================================================
Sign-off run 13               3d9d769     ``make signoff`` (``signoff run -j 8`` beside the own checks)
Release run                   3d9d769     ``signoff run --release -j 4 --out build/signoff_release``
============================  ==========  ===================================================

The flow took 10,467 s from synthesis to the GDS, and the hand-off views
976 s more. The release run started when the hand-off views were written
and shared the machine with the rest of ``make signoff``. It printed::

    SIGNOFF PASS ardara_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 2,586 s. ``lock`` passed: the clone's locked files equal those of
the folder beside it. ``record`` passed with 26 of 26 figures within 2% of
``runs/signoff.csv`` as commit 3d9d769 holds it (power 56.038 mW against
56.031 mW, 1,535 endpoints under exceptions, both renewed from route run
12). ``drc`` ran the 590 main rules of the deck and passed (a release of
more than 10,000 cells leaves out the extra rules). ``rtl`` passed 7 of 7
items, ``lvs`` 12 of 12 and ``gatesim`` 24 of 24 (the twelve testbench
runs on the synthesized and on the final netlist). ``faults`` was not
applicable, as the configuration lists no fault of its own.

Sign-off run 13, the ``signoff run -j 8`` of ``make signoff``, printed::

    SIGNOFF PASS ardara_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``drc`` ran all 862 rules of the deck, the extra rules included, and
passed in 4,431 s; its ``record`` passed 26 of 26 figures, with the same
figures as the release run. ``lock`` passed. ``make signoff`` ended with 32
steps passed and 1 failed, the clock-gate walk (section 4), and so exited
with an error. The sign-off run ended 1,513 s after the last own check.

Both runs read the same build folder and wrote to their own folders
(``build/signoff/ardara_mc`` and ``build/signoff_release``).

The README's table of targets and results gives the figures of this record,
each with the run that made it: sign-off's figures from the release run,
which equal those of sign-off run 13, and the project's own from the steps
of ``make signoff`` in section 4.

2 Builds compared
=================

``make compare-stage`` compared each stage's output of route run 13 with
the same output of earlier builds by canonical dump (*Repeatable stage
builds*, section 6):

- synthesis to the ECO stage, 11 stages, with route run 12 (commit
  06a75d3, whose stage inputs up to the ECO stage are the same): identical;
- the resize stage, the final database and the GDS with route run 12b
  (the resize and final stages of commit b685dd7 on route run 12's ECO
  database, whose resize script is the release's): identical.

So route run 13 is the layout of route run 12b, built from an empty folder,
and the figures that *Route run 12*, section 5, gives for route run 12b are
this release's. The integration note names route run 13 for its figures.

3 Figures
=========

The figures of the release run, from its ``report.json``, are given below
beside those of the release run of release 1.1 (*Release 1.1: route run 8*,
section 2).

=====================================  ============================  ================================
Figure (sign-off)                      Release 1.1, route run 8b     Release 2.0, route run 13
=====================================  ============================  ================================
Verdict                                PASS                          PASS
Die (um)                               2686.56 x 2014.74             2792.16 x 2094.12
Setup, slow, func (ns)                 +0.036                        +0.12946
Setup, slow, shift (ns)                +18.033                       +17.864
Hold, fast, both modes (ns)            +0.041                        +0.033836
Slew, capacitance and fanout misses    none                          none
Port-register skew, slow (ns)          0.482 core, 0.234 AXI         0.332 core, 0.235 AXI
Clock-pin slew, typical (ps)           110.8                         100.9
Power, workload, typical (mW)          70.65                         56.04
Clock power, workload (mW)             31.11                         20.87
Placed cells                           85,261                        81,344
Cells, buffers and ties aside          n/r                           54,138
Cell area (mm2)                        1.851                         1.735
Utilization (cells and macros)         59.5%                         52.83%
Wire length (m)                        6.354                         6.540
IR drop at full load, worst rail       0.31% (VDD)                   0.28% (VDD), 0.25% (VSS)
Coverage, lines and branches           n/r                           99.86% and 98.46%
Mutants, all and control               90% and 90%                   86.7% and 90%
DRC                                    pass, 590 rules               pass, 590 rules
=====================================  ============================  ================================

The mutant survivors are 10, 13, 22, 28, 93 and 108, those of sign-off run
10; the project's own checks catch all but 108 (*Surviving mutants of
sign-off run 9*).

4 Own checks
============

``make signoff`` ran every own check on route run 13 beside sign-off run 13.
Each step and its fault case, in the step summary:

==========================================  ======  ==========================================
Step                                        Result  Figure
==========================================  ======  ==========================================
hand-off views, read back, fault            passed  Liberty port timing within 1.8 ps of the
                                                    flat analysis (tolerance 10 ps); hand-off
                                                    SDCs within 3.1 ps of the sign-off SDCs
scan shift, and on a fault                  passed  12 chains flushed; chain 3 broken fails
clock insertion and skew, and on a fault    passed  ``core_clk`` 2.961 ns at the slow corner,
                                                    register spread 1.703 ns; ``axi_clk``
                                                    2.781 ns; clock-pin slew 100 ps
                                                    (``axi_clk``) and 101 ps (``core_clk``)
                                                    at the typical corner
idle and partial power, and on a fault      passed  idle 2.2% of full-load cells (1.046
                                                    against 47.69 mW), partial 14.5% of the
                                                    block (8.05 against 55.36 mW; macro share
                                                    an estimate); clock 20.87 mW
IR drop per rail, fault, picture            passed  VDD 0.64%, VSS 0.56% at 1.25 times full
                                                    load (``ir_r13.png``)
four-state and asynchronous reset, faults   passed  no control output unknown in 400 cycles
hit latency, and on a fault                 passed  7 cycles, with the first row in one line
                                                    and over two lines
floorplan and scan targets, and on a fault  passed  chains of 1,145 to 1,146 flops
final utilization, and on a fault           passed  52.82% (1,734,590 um2 of cells and
                                                    1,199,547 um2 of macros over 5,555,254
                                                    um2 of core)
clock gate per register                     FAILED  672 registers behind their unit gate
                                                    alone (``signoff/pending``, as before)
clock gate check on a fault                 passed
unit gate enables                           passed  12 unit gates, none with negative slack
SRAM selects and gate enables when idle,    passed  no SRAM selected and no gate enable set
and their fault cases                               in 4,974 (idle) and 8,802 (partial)
                                                    window cycles
victim choice, and on a fault               passed
==========================================  ======  ==========================================

Full-load power is 55.36 mW in ``make power-report``, against 52.68 mW on
route run 10b, and the clock takes 20.87 mW of it against 18.00 mW. The
rise is in the clock group alone: the sequential, combinational and macro
groups are within 0.2 mW of route run 10b's. The tree stage's log of route
run 13 lists 374 trunk, tap and root buffers (``buf_16``) against 249 in a
build of route run 10's inputs on the RTL-freeze outline, from the longer
trunks of the larger die and the trunk rule of commit b9796ea, which gives
each trunk buffer at most one buffer spacing of wire.

5 Flow targets
==============

The final stage of route run 13 printed::

    target                          figure  bound     result  where
    setup, slow corner           +0.130 ns  >= 0.087  met     func: u_ref_cache.u_tag_chroma.u_macro/A_MEN
    hold, fast corner            +0.034 ns  >= 0.02   met     func: u_chroma_interp.blend_previous[38]_reg/SCD
    port register skew            0.332 ns  <= 0.45   met     late, u_list_builder.u_stores.store_luma_base64[316]_reg/CLK core_clk slow, 406 port registers
    core insertion, slow          2.961 ns  <= 2.95   MISSED  u_ref_cache.u_luma.stage_data[42]_reg/CLK
    clock-pin slew, typical       100.9 ps  <= 140    met     u_list_builder.u_stores.store_luma_base64[412]_reg/CLK, 13747 pins
    margins: 1 of 5 targets missed: core insertion, slow

Four of the five targets are met. Core insertion misses the flow's target
of 2.95 ns by 11 ps and meets the specification's limit of 3.0 ns. The
register, ``u_ref_cache.u_luma.stage_data[42]``, has two leaf stages where
the registers beside it under the same group gate have one: the tree
stage's split buffer of a long leaf net (``clock_leaf_47``) and, 333 um
south, the ECO stage's ``buf_8`` beside its clock pin (specification,
section 9.4). Commit 2e5fc85, after the release, gives the resize stage a
step that moves such a clock-pin buffer above the split buffer. On route
run 12's ECO database it met all five targets, with 2.927 ns of insertion
(route run 12c, a scratch trial; specification, section 9.8). It is not in
release 2.0, and no layout with it has been built from an empty folder.

6 Open items
============

- The clock-gate walk fails with 672 registers behind their unit gate
  alone, as on route runs 9 to 12, and stands in the pending list with its
  figure (*Clock gates of route run 3*).
- Core insertion misses the flow's target of 2.95 ns by 11 ps (section 5).
  The specification's limit of 3.0 ns is met.
- Hold at the fast corner is +0.034 ns, 14 ps over the flow's target of
  +0.020 ns; setup is +0.129 ns at sign-off, 42 ps over its target.
- Mutant 108 survives every check, sign-off's and the project's own; the
  project's checks catch the other five survivors (*Surviving mutants of
  sign-off run 9*), and the bars are met.
- The place stage still mirrors cells in its multithreaded session. Route
  run 12, its second build and route run 13 agree at every stage they
  share (section 2).
