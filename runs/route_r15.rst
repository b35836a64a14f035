============
Route run 15
============

1 Run
=====

Route run 15 is ``make signoff`` in a fresh clone of commit 8269902, the
three-slot reference cache on the outline of 541 rows of 5722 sites, with
an empty build folder, the Makefile's thread counts, ``SIGNOFF_RECORD=1``
and ``HANDOFF_RUN="route run 15"``. Commit 8269902 is the RTL and flow of
route run 14 (commit 9630335) with the tree-stage rules of section 3.
Between the two commits the RTL changes in one comment and the flow in
the tree stage alone; the others add testbench runs, unit benches, the
sign-off configuration of the extra bench, the lookup-pipeline model and
documents.

It stopped in the resize stage (section 5): the flow wrote no final
database and no GDS, and no sign-off was run. Route run
15b, the resize and later stages of commit a5cb99b on its ECO database,
reached the GDS with setup missed by 0.568 ns (section 5). The picture
``route_r15.png`` shows route run 15b's final layout.

2 Synthesis and placement
=========================

Synthesis, floorplan, scan, grid, placement and stitching printed the
figures of route run 14: 56,755 cells less buffers, a planned utilization
of 53.3%, 14,282 scan flops in 12 chains of 1,190 to 1,191, and -0.491 ns
of setup after placement and -0.563 ns after stitching, at the slow corner
before the tree.

3 Tree stage
============

Route run 14's tree stage refused its tree at 3.063 ns of insertion. Each
trial below is the tree stage alone on the stitched database of this
commit's inputs (equal to route run 14's), with 4 threads, cut after the
leaf sizing, and gives the latest ``core_clk`` register (slow corner, late
derate, placement parasitics) before and after the leaf sizing.

=================================================  =============  ==========
Change to the tree stage of route run 14           Latest before  After
                                                   the sizing     the sizing
=================================================  =============  ==========
none                                               3.030 ns       3.030 ns
A: group gates cloned within one spacing (375 um)  2.889 ns       2.847 ns
   instead of two
B: as A, and a trunk net over the fanout limit     2.850 ns       2.806 ns
   moves its gates with the fewest loads first
B, and at most 64 registers a clone                2.850 ns       2.806 ns
C: as B, and a tree net of leaf buffers over at    2.818 ns       2.787 ns
   most 8 registers in one spacing drives them
   itself
C, and at most 64 registers a clone                2.818 ns       2.787 ns
as above, with sink clusters of 150 or 200 um      2.818 ns       2.787 ns
   diameter instead of 100
D: as C, and a tree net over more than 8 leaf      2.778 ns       2.736 ns
   buffers and at most 64 registers regrouped
   under at most 8 leaves
D, and at most 64 registers a clone (commit        2.766 ns       2.696 ns
   8269902)
B with gate taps of half a spacing                 3.054 ns       3.005 ns
C with gate taps of half a spacing                 3.032 ns       2.990 ns
=================================================  =============  ==========

The path of the latest register of trial A, ``u_ref_cache.u_chroma
.u_lock_table.way_table[130]`` at (86, 1153), gives the causes. From the
clock pin it passes the root buffer and the unit gate (0.467 ns), eight
trunk buffers (1.566 ns), a split buffer of the last trunk net (0.147 ns),
its group gate (0.219 ns), the builder's root (0.177 ns), a split buffer
of that root (0.130 ns) and a leaf buffer (0.182 ns). The way table's 108
flops on one gate need 14 leaves, so the root splits; the last trunk net
held eight gates and the split moved the way-table gate behind a buffer.
With B the plane-base registers of ``list_builder`` came next: the builder
had given each clone of six registers a root and two leaves, and a tap of
75 gates split twice. With C the chroma error flags came next, whose root
drove 12 leaves of about four registers each. Half-spacing gate taps
doubled the ``ref_cache`` trunk (213 buffers against 118). The sink-cluster
diameter changed no figure.

The tree stage of route run 15 printed::

    cts: 167 group gates over 375 um or 64 registers cloned into 851 more
    cts: trunk ref_cache      118 buffers, 33 taps
    cts: 589 small trees drive their registers from the root, 17 wide roots regrouped under at most 8 leaves
    cts: 90 leaf buffers of the latest registers sized up, latest core_clk register 2.766 to 2.696 ns
    cts: insertion 2.665 ns, register spread 1.567 ns, slow setup -0.293/-1.165 hold 0.047/0.000, fast setup 2.383/0.000 hold 0.033/0.000, slew 7 cap 12 fanout 0, 1188 gates

The tree is 0.105 ns inside the stage's ceiling of 2.77 ns, where route
run 13's was 0.016 ns inside it (2.754 ns). It has 1,188 clock gates
against 601 in route run 14's refused tree. The standard-cell area of the
tree database is 4,656 um2 over that of the unchanged stage on the same
placement (0.08% of the core).

4 Routing and the ECO stage
===========================

The stages after the tree printed::

    groute: overflow 0 after the first route, wire length 8340228 um
    groute: before repair, slow setup -5.249/-1585.175 hold -0.088/-0.223, fast setup 2.503/0.000 hold -0.061/-0.551
    groute: after repair, slow setup -0.880/-15.900 hold 0.100/0.000, fast setup 2.527/0.000 hold 0.040/0.000
    groute: overflow 0, wire length 8340228 um, antenna nets 0, slow setup -0.803/-30.674 hold 0.107/0.000, fast setup 2.587/0.000 hold 0.030/0.000, slew 0 cap 1 fanout 1
    detour: after 1 rounds, antenna nets 20, slow setup -0.750/-42.265 hold 0.107/0.000, fast setup 2.593/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0
    droute: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: before, slow setup -0.922/-135.827 hold 0.062/0.000, fast setup 2.608/0.000 hold 0.004/0.000, slew 0 cap 10 fanout 3
    eco: 370 buffers beside 573 clock pins over 0.14 ns at the slow corner
    eco: repaired, slow setup -0.770/-155.531 hold 0.117/0.000, fast setup 2.608/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0
    eco: after, slow setup -0.822/-167.031 hold 0.083/0.000, fast setup 2.612/0.000 hold -0.003/-0.003, slew 0 cap 0 fanout 0

Global routing had no overflow, and detailed routing ended clean. Setup
did not close: the ECO stage left -0.822 ns at the slow corner on its
extraction, where route run 12 entered the ECO stage at -0.222 ns.

The global-route stage's timing report after its repairs gives the worst
paths from ``u_addr_map.word_a[8]`` to the slot registers of both cache
engines (``stored_lines``), -0.80 ns. The path to
``u_ref_cache.u_luma.stored_lines[151]`` passes 29 ``rebuffer`` cells in
series, ``sg13g2_buf_1`` and ``buf_2`` of single fanout (3.4 ns), which the
stage's setup repair put in. The stage has no step that removes such
chains, as the placement and tree stages have: its database holds 57
rebuffer cells that drive only another rebuffer cell, against none in the
tree stage's database, and they stay through detailed routing. A trial of
the global-route stage on the same tree database (scratch folder, 4
threads) that removed the chains with ``remove_buffers`` between the
incremental route's start and end crashed (signal 11) after removing 57
cells. A second trial, whose setup repair did no buffering, ended its
repair at -1.121/-18.510 ns.

On the detailed route's extraction (slow corner alone, before the ECO
stage) the worst paths end at the luma ``error_flag`` registers (-0.92
ns). The path from ``error_flag[94]`` to ``error_flag[172]`` has three
weak gates each driving about 0.1 pF of wire at 0.7 to 1.6 ns of slew
(``sg13g2_nor4_2``, ``o21ai_1``, ``nor2_2``), and its launch register sits
below a leaf buffer (``buf_4``) whose registers lie 245 um apart across
luma row B, so its clock net carries 0.37 pF at 0.58 ns of slew. The
builder's leaf clusters and the clone groups measure spans by half
perimeter, which does not see the detour round a macro row.

5 Resize stage
==============

The resize stage printed::

    resize: before, slow setup -0.822/-167.031 hold 0.083/0.000, fast setup 2.607/0.000 hold -0.003/-0.003, slew 0 cap 0 fanout 0
    resize: 0 register clock pins over 2.890 ns at the slow corner
    resize: 1 clock pins over 0.16 ns at the slow corner

Its setup repair ended at -0.796 ns (55 endpoints), and the stage then
stopped on an assertion inside the timer (``std::vector<sta::TableBlock<
sta::Edge>*>::operator[]``, signal 6) in ``late_capture_pins``, which
reads ``find_timing_paths`` after the repair. ``make gds`` failed there
after 11,864 s, so route run 15 has no final database and no GDS. Of the
36 steps of ``make signoff`` (205 minutes in all), 20 failed for want of
the final database or the GDS, the ``signoff run`` step among them, so no
sign-off was run and no hand-off view was written. The hit-latency step
failed with 8 cycles over two lines (the listed miss; 7 in one line). The
other 14 passed: the four-state and asynchronous reset checks and their
faults, ``make bench-extra``, ``make unit`` and its fault, the hit-latency
fault, the idle SRAM-select and gate-enable check and its three fault
cases, and the victim-choice check and its fault.

The stage alone on route run 15's ECO database (scratch folders, 4
threads) stopped at the same place again, also with a full timing update
(``report_worst_slack``) or with the extraction read again ahead of the
step; with ``sta::network_changed`` ahead of it the timer read no path at
all (every slack 1e39), so that is no remedy. A run that printed each step
of the procedure stopped at the third of its 20 path ends, right after the
slack query on the second end's output pin: the query updates the timing
and frees the path ends that ``find_timing_paths`` returned. Commit a5cb99b
reads the ends to pin names before any query.

Route run 15b is ``make gds`` of commit a5cb99b in route run 15's build
folder (the clone pulled to that commit), which builds the resize stage
and those after it again on route run 15's ECO database; the resize stage
is the only stage input that changed. Its resize stage printed::

    resize: repaired, slow setup -0.567/-8.739 hold 0.194/0.000, fast setup 2.607/0.000 hold 0.080/0.000, slew 0 cap 0 fanout 0
    resize: 407 cells added, resized or moved, 795 nets to route again

The routed repair ended with 0 DRC violations, 0 antenna nets and 0
unrouted nets, and the stages after it printed::

    resize: after, slow setup -0.567/-9.464 hold 0.194/0.000, fast setup 2.608/0.000 hold 0.047/0.000, slew 0 cap 0 fanout 0
    resize: register clock pin u_ref_cache.u_chroma.stored_job[147]_reg/CLK at 2.975 ns at the slow corner
    final: func, insertion 2.975 ns, slow setup -0.567/-9.464 hold 0.194/0.000, fast setup 2.608/0.000 hold 0.047/0.000, slew 0 cap 0 fanout 0
    final: shift, insertion 2.975 ns, slow setup 17.879/0.000 hold 0.194/0.000, fast setup 18.412/0.000 hold 0.047/0.000, slew 0 cap 0 fanout 0
    target                          figure  bound     result  where
    setup, slow corner           -0.568 ns  >= 0.087  MISSED  func: u_ref_cache.u_luma.stored_lines[227]_reg/D
    hold, fast corner            +0.047 ns  >= 0.02   met     func: u_ref_cache.u_bank_luma3.u_macro/A_DIN[31]
    port register skew            0.386 ns  <= 0.45   met     early, u_cmd_in.ready_q_reg/CLK core_clk slow, 406 port registers
    core insertion, slow          2.975 ns  <= 2.95   MISSED  u_ref_cache.u_chroma.stored_job[147]_reg/CLK
    clock-pin slew, typical       100.1 ps  <= 140    met     u_list_builder.u_stores.store_luma_base64[109]_reg/CLK, 14283 pins
    stream_gds: wrote build/ardara_mc/final/final.gds with 340 cells

``make gds`` took 40 minutes. Setup misses by 0.568 ns at the slow corner
in the functional mode, so route run 15b is no candidate for sign-off, and
no ``signoff run``, hand-off or other step of ``make signoff`` was made on
it beside the two checks below. The latest register, ``stored_job[147]`` of the
chroma engine, is the one whose clock pin the resize stage buffered for
its slew; the insertion meets the limit of 3.0 ns and misses the flow's
target of 2.95 ns.

``make check-utilization`` on route run 15b failed::

    FAIL  utilization final        53.66% with 1814440 um2 of cells and 1199547 um2 of macros over 5616660 um2 of core, against 52.5 to 53.5%

The final cells are 1,814,440 um2 against 1,734,590 um2 on route run 13
(+4.6%), where synthesis grew 3.0% (section 2 of *Route run 14*): the
outline of 541 rows, drawn for 53.30% at 1.47 times the synthesized cells,
is 0.16 points short for this layout, as design review R6-2 warned.

``make clock-report`` on route run 15b failed on the register spread::

    clock_report: core_clk slow insertion max 2.975 mean 2.058 min 1.110 ns, skew 1.865 ns, report_clock_skew 2.270 ns, registers median 2.093 spread 1.865 ns, slew 160 ps
    clock_report: axi_clk slow insertion max 2.575 mean 1.890 min 1.066 ns, skew 1.509 ns, report_clock_skew 1.980 ns, registers median 1.791 spread 1.509 ns, slew 144 ps
    clock_report: core_clk typ insertion max 1.914 mean 1.322 min 0.695 ns, skew 1.219 ns, report_clock_skew 1.525 ns, registers median 1.343 spread 1.219 ns, slew 100 ps
    clock_report: FAIL core_clk register spread 1.865 ns at the slow corner is over the budget of 1.800 ns

Core insertion is 2.975 ns, inside the limit of 3.0 ns, and the clock-pin
slew at the typical corner is 100 ps (``core_clk``) and 92 ps
(``axi_clk``). The earliest ``core_clk`` register arrives at 1.110 ns, so
the spread is 65 ps over its budget; route run 13 read 1.703 ns.

No register clock pin was over 2.890 ns on the ECO stage's extraction,
which puts the core insertion of this tree at or below 2.890 ns before the
resize stage, against route run 13's 2.961 ns on its final layout.

6 Open
======

- Setup: -0.568 ns on route run 15b's final layout (-0.822 ns after route
  run 15's ECO stage). The worst paths end at the slot registers
  (``stored_lines``) and the luma error flags. The global-route stage
  leaves 57 chained rebuffer cells (29 in series on one slot-register
  path) and has no step that removes them; removing them inside its
  incremental route crashed the router.
- Utilization: 53.66% on route run 15b, over the 53.5% of ``make
  check-utilization`` (design review R6-2).
- Core insertion 2.975 ns on route run 15b: inside the limit of 3.0 ns,
  over the flow's target of 2.95 ns. The ``core_clk`` register spread is
  1.865 ns against its budget of 1.8 ns (``make clock-report`` fails).
- Clock nets and clone groups across a macro row: the spans are measured
  by half perimeter, so a leaf or a clone whose registers lie on both
  sides of a macro row routes round it (0.37 pF at 0.58 ns of slew on one
  leaf of route run 15).
- No sign-off run, hand-off views or layout checks of ``make signoff``
  exist for the three-slot RTL beyond the checks of section 5.
