============================
Release 3.0: route run 18
============================

1 Runs
======

Release 3.0 is commit 331ef6e: the RTL of commit 8caf653 (three job slots
of the reference cache, and the strip plan of a picture one macroblock
wide) on the outline of 541 rows of 5722 sites, a die of 2807.04 x 2105.46
um at 4:3, with the flow of commit 5f7d8f4. The commits after 5f7d8f4 up
to the release change only documents and the pending list. Route run 18
is its release build: ``make signoff`` in a fresh clone of commit 331ef6e
beside the folder of the locked limits, with an empty build folder and the
Makefile's thread counts. The runs below read the named build folders:

==========================  ============  ==========================================================
Run                         Build         Command
==========================  ============  ==========================================================
Sign-off run 18             route run 18  ``make signoff`` (``signoff run -j 8`` beside the own checks)
Release run                 route run 18  ``signoff run --release -j 4 --out build/signoff_release``
Release run on run 17       route run 17  the same command, in a second clone of commit 331ef6e on a
                                          copy of route run 17's build folder
==========================  ============  ==========================================================

The flow took 12,970 s from synthesis to the GDS, and the hand-off views
1,211 s more (the step times of ``make signoff``). The release run started
when the GDS was written and shared the machine with the hand-off views
and the rest of ``make signoff``. The release run on route run 17 ran
earlier, alone beside the first stages of route run 18.

2 Builds compared
=================

``make compare-stage`` compared each stage's output of route run 18 with
the same output of route run 17 by canonical dump (*Repeatable stage
builds*, section 6). Route run 17 took synthesis to the tree stage from
route run 15, which was built from an empty folder, global route to the
ECO stage from route run 16, and built the resize stage and every later
step itself (*Route run 17*, section 1):

The comparison gave the results below.

=========  ================  ==========
Stage      Output            Result
=========  ================  ==========
synth      ``synth.v``       identical
floorplan  database          identical
scan       database          identical
pdn        database          identical
place      database          identical
stitch     database          identical
cts        database          identical
groute     database          identical
detour     database          identical
droute     database          identical
eco        database          identical
resize     database          identical
final      database          identical
gds        ``final.gds``     identical
=========  ================  ==========

So route run 18 is route run 17's layout, built from an empty folder, and
the figures that *Route run 17* gives are this release's.

3 Figures
=========

The figures of the release run, from its ``report.json``, are given below
beside those of the release run of release 2.0 (*Release 2.0: route run
13*, section 3).

=====================================  ================================  ================================
Figure (sign-off)                      Release 2.0, route run 13         Release 3.0, route run 18
=====================================  ================================  ================================
Verdict                                PASS                              PASS
Die (um)                               2792.16 x 2094.12                 2807.04 x 2105.46
Setup, slow, func (ns)                 +0.12946                          +0.092743
Setup, slow, shift (ns)                +17.864                           +17.864716
Hold, fast, both modes (ns)            +0.033836                         +0.061042
Slew, capacitance and fanout misses    none                              none
Port-register skew, slow (ns)          0.332 core, 0.235 AXI             0.356 core, 0.287 AXI
Clock-pin slew, typical (ps)           100.9                             87.2
Power, workload, typical (mW)          56.04                             65.29
Clock power, workload (mW)             20.87                             24.66
Placed cells                           81,344                            85,774
Cells, buffers and ties aside          54,138                            56,741
Cell area (mm2)                        1.735                             1.787
Utilization (cells and macros)         52.83%                            53.17%
Wire length (m)                        6.540                             6.767
IR drop at full load, worst rail       0.28% (VDD), 0.25% (VSS)          0.28% (VDD), 0.27% (VSS)
Coverage, lines and branches           99.86% and 98.46%                 99.86% and 98.30%
Mutants, all and control               86.7% and 90%                     86.7% and 85%
DRC                                    pass, 590 rules                   pass, 590 rules
=====================================  ================================  ================================

The release run on route run 18 printed::

    SIGNOFF PASS ardara_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 3,571 s. ``lock`` passed: the clone's 30 locked files equal those
of the folder beside it, and no pending row is off the locked list.
``record`` passed with every figure within its tolerance of
``runs/signoff.csv`` as sign-off run 17 wrote it. ``drc`` ran the 590 main
rules of the deck and passed (a release of more than 10,000 cells leaves
out the extra rules). ``rtl`` passed 7 of 7 items, ``lvs`` 12 of 12 and
``gatesim`` 24 of 24 (the twelve testbench runs on the synthesized and on
the final netlist). ``faults`` was not applicable, as the configuration
lists no fault of its own. The release run on route run 17 printed the
same verdict line with the same figures (setup +0.092743 ns, hold
+0.061042 ns, 65.286 mW) in 3,752 s.

Full-load power is 65.29 mW against 56.04 mW on release 2.0, and the clock
takes 24.66 mW of it against 20.87 mW. The RTL has 3.0% more synthesized
cells (three job slots) and the die is larger; the rise was not broken
down further in this record.

The mutant survivors are 11, 13, 21, 27, 93, 106 and 108. The project's
own checks catch 11, 13, 21, 27 and 93 (*Surviving mutants of sign-off
run 9*, where they are numbered 10, 13, 22, 28 and 93), and the extra bench
(``make bench-extra``) catches 106.

4 Own checks
============

``make signoff`` ran the own checks on route run 18 beside sign-off run
18. Each step and its fault case, in the step summary:

==========================================  ======  ==========================================
Step                                        Result  Figure
==========================================  ======  ==========================================
hand-off views, read back, fault            passed  ``check_views`` 0 problems; the Liberty,
                                                    LEF, budget and procedure fault copies
                                                    fail as they must
scan shift, and on a fault                  passed  12 chains flushed; chain 3 broken fails
clock insertion and skew, and on a fault    passed  ``core_clk`` 2.747 ns at the slow corner,
                                                    register spread 1.647 ns; ``axi_clk``
                                                    2.555 ns; clock-pin slew 85 ps
                                                    (``axi_clk``) and 87 ps (``core_clk``)
                                                    at the typical corner
idle and partial power, and on a fault      passed  idle 2.3% of full-load cells (1.282
                                                    against 55.25 mW), partial 13.4% of the
                                                    block (8.649 against 64.60 mW; macro
                                                    share an estimate); clock 24.66 mW
IR drop per rail                            passed  VDD 0.64%, VSS 0.62% at 1.25 times full
                                                    load (66.96 mW)
IR report on a fault, picture               passed  ``ir_r18.png``
four-state and asynchronous reset, faults   passed  no control output unknown in 400 cycles;
                                                    184 register checks at reset assertion
testbench runs beyond sign-off              passed  ``make bench-extra``
unit testbenches, and on a fault            passed
hit latency                                 FAILED  7 cycles with row 0 in one line, 8 over
                                                    two lines (``signoff/pending``, as
                                                    before); the fault case fails as it must
floorplan and scan targets, and on a fault  passed  chains of 1,190 to 1,191 flops
final utilization, and on a fault           passed  53.12% (1,783,858 um2 of cells and
                                                    1,199,547 um2 of macros over 5,616,660
                                                    um2 of core)
clock gate per register                     FAILED  544 registers behind their unit gate
                                                    alone (``signoff/pending``, as before)
clock gate check on a fault                 passed
unit gate enables                           passed  12 unit gates, none with negative slack
SRAM selects and gate enables when idle,    passed  no SRAM selected and no gate enable set
and their fault cases                               in 4,974 (idle) and 8,918 (partial)
                                                    window cycles
victim choice, and on a fault               passed
==========================================  ======  ==========================================

Every figure above equals route run 17's (*Route run 17*, section 4).
Sign-off run 18, the ``signoff run -j 8`` of ``make signoff``, had passed
every check but ``drc`` (``rtl`` at 2,295 s) when this record was
written. Its ``drc``, with all 862 rules of the deck, was still running
and was stopped by its process id before the release was committed, so ``make signoff`` of route run 18 has
no verdict line of its own. Sign-off run 17 ran all 862 rules on the same
GDS, identical by canonical dump, and passed (*Route run 17*, section 5);
the release run ran the 590 main rules on route run 18's GDS and passed.

5 Flow targets
==============

The final stage of route run 18 printed::

    target                          figure  bound     result  where
    setup, slow corner           +0.093 ns  >= 0.087  met     func: u_ref_cache.u_luma.stored_lines[138]_reg/D
    hold, fast corner            +0.061 ns  >= 0.02   met     shift: u_list_builder.u_stores.store_chroma_base64[223]_reg/D
    port register skew            0.356 ns  <= 0.45   met     early, u_cmd_in.ready_q_reg/CLK core_clk slow, 406 port registers
    core insertion, slow          2.747 ns  <= 2.95   met     u_list_builder.write_weights[24]_reg/CLK
    clock-pin slew, typical        87.2 ps  <= 140    met     u_list_builder.u_stores.store_luma_base64[312]_reg/CLK, 14283 pins
    margins: all 5 targets met

All five of the flow's targets are met, as in route run 17.

6 Open items
============

- The design is not signed off. ``make clock-gates`` (544 registers behind
  their unit gate alone) and ``make hit-latency`` (8 cycles when row 0 of
  the first strip spans two cache lines, against at most 7) fail as
  listed misses, rows ``clock_gates`` and ``hit_latency`` of
  ``signoff/pending``.
- Mutant 108 survives every check, sign-off's and the project's own; the
  project's checks catch the other survivors (*Surviving mutants of
  sign-off run 9*), and the bars are met.
- Repair buffers legalized far from their wires south of the chroma banks
  (*Route run 16*, section 6) are unchanged.
- The hand-off SDCs of this build name no run, because ``HANDOFF_RUN`` was
  not set.
