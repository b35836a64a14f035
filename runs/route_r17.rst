============
Route run 17
============

1 Run
=====

Route run 17 is ``make signoff`` in a fresh clone of commit 5f7d8f4, with
the Makefile's thread counts, ``SIGNOFF_RECORD=1`` and
``HANDOFF_RUN="route run 17"``. Its build folder started as a copy of
route run 16's: the content hashes of the inputs of every stage from
synthesis to the ECO stage are the same at commits 7d38e1b and 5f7d8f4
(commit c6ccb89 takes the detour stage back to its text at 7d38e1b), so
``make`` took those stages as built and ran the resize stage and every
later step. Synthesis to the tree stage are therefore route run 15's, and
global route to the ECO stage route run 16's (*Route run 16*).

Against route run 16 the flow changes in one stage (commit 5f7d8f4): a
capture register that the resize stage pads for setup gets a second and a
third delay cell (``dlygate4sd1_1``) in series ahead of its clock pin while
its data input is inside the stage's setup margin (0.12 ns), the paths
that it starts keep 1.0 ns and its clock arrival stays 0.25 ns inside
2.89 ns.

2 Trial before the run
======================

A scratch session read route run 16's final database with its extraction
and the functional constraints, as the final stage does, and gave the delay
cell ahead of the clock pin of ``s1_tag[7]`` and ``s1_tag[8]`` of the luma
lookup a longer master in place (``replace_cell``):

===================================  ==============================  ==============  =================
Delay cell on both clock pins        Setup slack at ``s1_tag[7]/D``  Design's worst  Output paths
===================================  ==============================  ==============  =================
``dlygate4sd1_1`` (route run 16)     -0.051 ns                       -0.051 ns       7.58 ns
``dlygate4sd2_1``                    +0.024 ns                       +0.024 ns       7.50 ns
``dlygate4sd3_1``                    +0.298 ns                       +0.064 ns       7.19 ns
===================================  ==============================  ==============  =================

The stage inserts a second cell instead of resizing the first, because a
resized cell ahead of a later ``insert_buffer`` stopped the stage with
EST-0104 (*Route run 16*, section 2). No trial of the changed stage ran
before the run: its stage in this run is that trial.

3 Resize and final stages
=========================

The stages printed (the ECO stage is route run 16's, and the resize stage
read the same figures before its repair)::

    resize: before, slow setup -0.720/-111.141 hold 0.115/0.000, fast setup 2.579/0.000 hold 0.020/0.000, slew 0 cap 0 fanout 0
    resize: clock pin u_ref_cache.u_luma.u_lookup.s1_tag[7]_reg/CLK padded for setup by 2 delay cells, data slack 0.166 ns, clock 2.260 ns
    resize: clock pin u_ref_cache.u_luma.u_lookup.s1_tag[8]_reg/CLK padded for setup by 2 delay cells, data slack 0.163 ns, clock 2.251 ns
    resize: repaired, slow setup 0.105/0.000 hold 0.175/0.000, fast setup 2.579/0.000 hold 0.080/0.000, slew 0 cap 0 fanout 0
    resize: 384 cells added, resized or moved, 739 nets to route again
    resize: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    resize: after, slow setup 0.093/0.000 hold 0.176/0.000, fast setup 2.579/0.000 hold 0.061/0.000, slew 0 cap 0 fanout 0
    final: func, insertion 2.747 ns, slow setup 0.093/0.000 hold 0.176/0.000, fast setup 2.581/0.000 hold 0.061/0.000, slew 0 cap 0 fanout 0
    final: shift, insertion 2.747 ns, slow setup 17.865/0.000 hold 0.176/0.000, fast setup 18.456/0.000 hold 0.061/0.000, slew 0 cap 0 fanout 0
    final: func_typ, typ setup 1.857/0.000 hold 0.122/0.000, slew 0 cap 0 fanout 0
    target                          figure  bound     result  where
    setup, slow corner           +0.093 ns  >= 0.087  met     func: u_ref_cache.u_luma.stored_lines[138]_reg/D
    hold, fast corner            +0.061 ns  >= 0.02   met     shift: u_list_builder.u_stores.store_chroma_base64[223]_reg/D
    port register skew            0.356 ns  <= 0.45   met     early, u_cmd_in.ready_q_reg/CLK core_clk slow, 406 port registers
    core insertion, slow          2.747 ns  <= 2.95   met     u_list_builder.write_weights[24]_reg/CLK
    clock-pin slew, typical        87.2 ps  <= 140    met     u_list_builder.u_stores.store_luma_base64[312]_reg/CLK, 14283 pins
    margins: all 5 targets met
    stream_gds: wrote build/ardara_mc/final/final.gds with 340 cells

The resize stage padded the same 20 capture registers as in route run 16:
12 of them got two delay cells and 8 one. Its hold repair inserted 194
buffers (193 in route run 16). The stage's figures before its repair, its
port-register, clock-pin and long-wire steps and its figures after the
route other than setup are those of route run 16. Setup went from -0.051
to +0.093 ns, and the final stage meets all five of the flow's targets.
``make gds`` took 1,655 s from the resize stage on.

.. image:: route_r17.png

The picture is the final database of this run (``scripts/layout_picture.py``).

4 Own checks
============

``make signoff`` ran its steps from the resize stage on and ended with 33
steps passed and 3 failed. Two are listed misses: ``make hit-latency``
(7 cycles in one line, 8 over two lines; row ``hit_latency``) and ``make
clock-gates``, which printed::

    clock_gates: unit and group 13702, unit only 544, group only 0, none 0, exempt 37, SRAM pins 12

The third is its ``signoff run`` step. That run (``-j 8 --record``) read
the pending list of commit 5f7d8f4, whose row ``ardara_mc:slack`` was
written for route run 16; its ``slack`` check printed ``fail pending/*:
nothing fails under the pending row ardara_mc:slack: remove the row``,
with its 36 other items passed. Commit de4684b removes the row, and that
run was stopped by hand (its process and children, by id) after its
check ir had ended at 1,403 s,
with 24 checks passed and that one failed. Every fault case failed as it
must. Among the passing steps::

    clock_report: core_clk slow insertion max 2.747 mean 2.069 min 1.100 ns, skew 1.647 ns, report_clock_skew 2.254 ns, registers median 2.108 spread 1.647 ns, slew 141 ps
    clock_report: core_clk typ insertion max 1.762 mean 1.329 min 0.689 ns, skew 1.073 ns, report_clock_skew 1.516 ns, registers median 1.353 spread 1.073 ns, slew 87 ps
    PASS  utilization final        53.12% with 1783858 um2 of cells and 1199547 um2 of macros over 5616660 um2 of core, against 52.5 to 53.5%

5 Sign-off run 17
=================

Sign-off run 17 is ``signoff run signoff/ardara_mc.toml -j 8 --record``
in the clone, pulled to commit de4684b (which changes only documents, the
comment of a testbench run list and the pending list), on the build of
sections 3 and 4. It printed::

    PASS  slack        36 of 36 items passed, 430 s
    PASS  lvs          12 of 12 items passed, 1523 s
    PASS  rtl          7 of 7 items passed, 1860 s
    PASS  drc          3 of 3 items passed, 5752 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ardara_mc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every other check passed. Its figures are in ``runs/signoff.csv``:
setup slack +0.092743 ns, hold slack +0.061042 ns, 65.286 mW. No release
run (``signoff run --release``) was made.

6 Open
======

- The listed misses ``hit_latency`` and ``clock_gates``.
- No release run of this layout in this run. A later release run on a
  copy of its build printed SIGNOFF PASS (*Release 3.0: route run 18*,
  section 3).
- Synthesis to the ECO stage were not rebuilt in this run: they come by
  copy from route runs 15 and 16, whose stage inputs are the same by
  content hash; route run 15 was built from an empty folder.
- Repair buffers legalized far from their wires south of the chroma banks
  (*Route run 16*, section 6) are unchanged.
