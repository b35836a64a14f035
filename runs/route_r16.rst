============
Route run 16
============

1 Run
=====

Route run 16 is ``make signoff`` in a fresh clone of commit 7d38e1b, with
the Makefile's thread counts, ``SIGNOFF_RECORD=1`` and
``HANDOFF_RUN="route run 16"``. The clone was made at commit 57f2dcc and
pulled forward to commit d767ea4 before the detour stage began and to
commit 7d38e1b before the ECO stage began; between those commits only the
detour and resize stages' scripts changed, so every stage ran on the
inputs that commit 7d38e1b holds. Synthesis, floorplan, scan, grid,
placement, stitching and the tree stage were not run again: their
databases were copied from route run 15's build folder, which ``make``
built from an empty folder in a fresh clone of commit 8269902, and the
content hashes of their inputs (RTL, ``design.json``, constraints and the
scripts of those stages) are the same at both commits, so ``make`` took
them as built. The tree is therefore route run 15's (*Route run 15*,
section 3: insertion 2.665 ns at the tree stage).

Against route run 15 the flow changes in four stages (commits 420a8c0 to
7d38e1b):

- global route: the electrical repair buffers long wires with ``buf_4`` at
  most (``buf_8`` and ``buf_16`` are set dont-use around it), so that the
  wire buffers, 109,000 um2 in route run 15b, take less area;
- detour: the stage removes every ``rebuffer`` cell that drives only
  another one, in a fresh session, routes the design again and runs at
  least one round of repair; cells that a round neither adds nor resizes
  go back to their places before its legalization;
- ECO: the setup repair sizes only, with no buffering;
- resize: a register clock pin over its slew whose driver is a buffer
  below ``buf_16`` has that buffer sized up, after the stage's last
  insertion, instead of a new buffer beside the pin.

2 Trials before the run
=======================

Each trial below ran one stage of the new flow in a scratch folder with 4
threads, on a database of route run 15 (or, where named, of this run).

=====================================  ======================  ===========================================
Trial                                  Database                Result
=====================================  ======================  ===========================================
Detour stage with the chain removal    route run 15's global   57 chained cells removed, overflow 0 after
and one round of repair                route                   the new route, -0.607/-6.747 ns after it,
                                                               -0.889/-15.708 ns after the round
As above, with the cells that the      route run 15's global   749 cells put back, -0.617/-12.649 ns
round did not change put back          route                   after the round (commit d767ea4)
Resize stage, late registers read      route run 15's ECO      the buffer on stored_job[147] went in and
again after the clock-pin buffer                               the stage read 0 registers over 2.890 ns
                                                               after it: no effect (commit 57f2dcc;
                                                               stopped by hand in its route)
Resize stage, the slow pin's driver    route run 15's ECO      the driver went to buf_16 (0.122 ns); the
sized first (commit b98774c)                                   next insert_buffer stopped the stage with
                                                               EST-0104
Resize stage, the driver sized after   route run 15's ECO      buf_8 to buf_16 (0.122 ns), route clean,
the stage's last insertion (commit                             -0.567/-9.456 ns and hold +0.047 ns after
7d38e1b)                                                       it, no register over 2.950 ns
Detour stage's round without the       this run's global       -0.850/-10.124 ns after the round, against
500 um wire-length limit               route                   -1.178/-17.729 ns in this run (commit
                                                               284a97b, after the run)
=====================================  ======================  ===========================================

Scratch sessions on route run 15's ECO database gave the cause of
EST-0104: after ``replace_cell`` on the ECO stage's clock-pin buffer, or
after ``swapMaster`` on it, the next ``insert_buffer`` stopped with
``[ERROR EST-0104] inconsistent parasitics state``, also with the
parasitics estimated and read again in between; with nothing resized the
same insertion ran and a hold repair after it too.

The global-route change was not tried alone before the run: its stage in
this run is that trial (section 3).

3 Global route and detour
=========================

The global-route stage printed::

    groute: overflow 0 after the first route, wire length 8340228 um
    groute: before repair, slow setup -5.249/-1585.175 hold -0.088/-0.223, fast setup 2.503/0.000 hold -0.061/-0.551
    groute: after repair, slow setup -1.024/-21.071 hold 0.100/0.000, fast setup 2.527/0.000 hold 0.040/0.000
    groute: overflow 0, wire length 8340228 um, antenna nets 0, slow setup -1.049/-27.805 hold 0.109/0.000, fast setup 2.576/0.000 hold 0.030/0.000, slew 3 cap 3 fanout 7

Its first route is route run 15's (same tree database, same figures before
repair). The electrical repair put in 3,391 buffers on 2,027 nets, as route
run 15's 3,395, for +1.7% of area against +2.6%, and the stage's database
holds 1,758,420 um2 of standard cells against 1,787,420 um2 in route run
15 (-29,000 um2; area of all placed standard cells, fillers and decaps
left out, read from the two databases). The setup repair started from
-1.747/-93.8 ns against -1.234/-66.2 ns, since a ``buf_4`` on a wire is
slower than a ``buf_8``, and ended the stage 0.25 ns worse than route run
15's (-1.049 against -0.803 ns), with a smaller total (-27.8 against
-30.7 ns).

The detour stage printed::

    detour: removing 62 chained rebuffer cells
    detour: overflow 0 after the route without the chains
    detour: from global route, slow setup -0.828/-9.871 hold 0.044/0.000, fast setup 2.593/0.000 hold 0.030/0.000, slew 1 cap 1 fanout 7
    detour: round 1, 2 misses, 2 drivers buffered, 0 cells put back, slow setup -1.178/-17.729 hold 0.044/0.000, fast setup 2.593/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0

The chain removal and the new route took setup from -1.049 to -0.828 ns.
The round then buffered 337 long wires (420 buffers), and its worst path,
from ``read_slot[1]`` of the chroma engine to ``A_MEN`` of
``u_bank_chroma0`` (-1.18 ns), passes five of its new wire buffers that
the legalizer put in the full rows south of the chroma banks and in the
100 um gap between them: from (328, 1916) the wire goes to (529, 2068),
(880, 1848), (1381, 2053), (1350, 1788) and back to (890, 1773), and one
``buf_8`` drives 0.54 pF. Of the 401 buffers new in this stage, 45 lie
more than 300 um off the straight way from their driver to their loads;
in the global-route stage 260 of 4,212. The trial of section 2 without the
wire-length limit in the round ended at -0.850 ns; commit 284a97b takes
that change after the run.

Detailed routing ended with 0 DRC violations, 0 antenna nets and 0
unrouted nets.

4 ECO, resize and final stages
==============================

The stages printed::

    eco: before, slow setup -1.016/-115.602 hold 0.101/0.000, fast setup 2.590/0.000 hold 0.020/0.000, slew 0 cap 6 fanout 5
    eco: 392 buffers beside 587 clock pins over 0.14 ns at the slow corner
    eco: repaired, slow setup -0.717/-110.975 hold 0.120/0.000, fast setup 2.590/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0
    eco: after, slow setup -0.720/-111.141 hold 0.115/0.000, fast setup 2.598/0.000 hold 0.020/0.000, slew 0 cap 0 fanout 0
    resize: clock_pin_buffer26904 to sg13g2_buf_16, clock pin u_ref_cache.u_chroma.stored_job[147]_reg/CLK slew 0.126 ns
    resize: 1 slow clock pins, 0 over their slew after sizing their drivers
    resize: repaired, slow setup -0.026/-0.050 hold 0.175/0.000, fast setup 2.579/0.000 hold 0.080/0.000, slew 0 cap 0 fanout 0
    resize: after, slow setup -0.051/-0.094 hold 0.176/0.000, fast setup 2.579/0.000 hold 0.061/0.000, slew 0 cap 0 fanout 0
    final: func, insertion 2.747 ns, slow setup -0.051/-0.094 hold 0.176/0.000, fast setup 2.581/0.000 hold 0.061/0.000, slew 0 cap 0 fanout 0
    final: shift, insertion 2.747 ns, slow setup 17.865/0.000 hold 0.176/0.000, fast setup 18.456/0.000 hold 0.061/0.000, slew 0 cap 0 fanout 0
    final: func_typ, typ setup 1.857/0.000 hold 0.122/0.000, slew 0 cap 0 fanout 0
    target                          figure  bound     result  where
    setup, slow corner           -0.051 ns  >= 0.087  MISSED  func: u_ref_cache.u_luma.u_lookup.s1_tag[7]_reg/D
    hold, fast corner            +0.061 ns  >= 0.02   met     shift: u_list_builder.u_stores.store_chroma_base64[223]_reg/D
    port register skew            0.356 ns  <= 0.45   met     early, u_cmd_in.ready_q_reg/CLK core_clk slow, 406 port registers
    core insertion, slow          2.747 ns  <= 2.95   met     u_list_builder.write_weights[24]_reg/CLK
    clock-pin slew, typical        87.2 ps  <= 140    met     u_list_builder.u_stores.store_luma_base64[312]_reg/CLK, 14283 pins
    stream_gds: wrote build/ardara_mc/final/final.gds with 340 cells

The ECO stage's sizing took setup from -1.016 to -0.720 ns on its
extraction, where route run 15's buffering ECO stage went from -0.922 to
-0.822 ns. The resize stage's sizing, its buffers on 10 weak drivers of
long wires and its delay cells ahead of 20 late capture registers took it
to -0.051/-0.094 ns after the route of its changes. The slow clock pin of
``stored_job[147]``, whose buffer made it the latest register of route run
15b (2.975 ns), was mended by sizing its driver, and the latest register
is now ``write_weights[24]`` of the list builder at 2.747 ns.

Setup misses by 0.051 ns at the slow corner on two endpoints,
``s1_tag[7]`` and ``s1_tag[8]`` of the luma lookup (-0.094 ns in all).
Both paths start at ``u_addr_map.word_a[8]``, whose clock passes three
delay cells of the tree stage after the address map's unit gate (0.69
ns), and pass 18 fanout, wire and rebuffer cells (17 of them ``buf_16``)
between that register and the lookup logic; the resize stage already put
a delay cell (0.22 ns) ahead of the capture register's clock pin. The other four targets are met. ``make gds`` took 10,842 s from the
global-route stage on.

5 Sign-off and the own checks
=============================

``make signoff`` ran its steps from the global-route stage on. Its own
checks had all ended (section below) when this record was written, and the
``signoff run`` (sign-off run 16, ``-j 8 --record``), started at 04:55
after the hand-off steps, had not: its ``drc``, ``goals``, ``record``,
``levels`` and ``faults`` checks were still running, so the run has no
verdict in this record. The checks that had ended printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  placement    3 of 3 items passed, 189 s
    PASS  antenna      1 of 1 items passed, 233 s
    PASS  crossings    8 of 8 items passed, 319 s
    PASS  grid         7 of 7 items passed, 338 s
    PASS  equiv        6 of 6 items passed, 346 s
    PASS  parasitics   3 of 3 items passed, 770 s
    PASS  electrical   19 of 19 items passed, 770 s
    PASS  macros       15 of 15 items passed, 846 s
    FAIL  slack        35 of 36 items passed, 882 s
    PASS  corners      12 of 12 items passed, 882 s
    PASS  gatesim      24 of 24 items passed, 1344 s
    PASS  exceptions   3 of 3 items passed, 1393 s
    PASS  constrained  19 of 19 items passed, 1398 s
    PASS  clocks       16 of 16 items passed, 1398 s
    PASS  sdc          21 of 21 items passed, 1407 s
    PASS  power        4 of 4 items passed, 1416 s
    PASS  routing      6 of 6 items passed, 1487 s
    PASS  ir           2 of 2 items passed, 1803 s
    PASS  mutants      2 of 2 items passed, 1913 s
    PASS  lvs          12 of 12 items passed, 2276 s
    PASS  rtl          7 of 7 items passed, 2693 s

Sign-off reads the same setup miss as the final stage::

    fail setup/func/slow_1p08V_125C: -0.051155 ns (at least 0), u_addr_map.word_a[8]_reg/Q to u_ref_cache.u_luma.u_lookup.s1_tag[7]_reg/D; 2 of 30565 endpoints miss, by 0.09354 ns in all

The configuration of the run had no pending row for it. After the run,
row ``ardara_mc:slack`` of ``signoff/pending`` lists it, and rows
``utilization`` and ``clock_report`` are removed, since both checks pass
on this layout.

Of the own checks, two failed, both listed misses: ``make hit-latency``
(8 cycles over two lines, 7 in one; row ``hit_latency``) and ``make
clock-gates``, which printed::

    clock_gates: unit and group 13702, unit only 544, group only 0, none 0, exempt 37, SRAM pins 12

(row ``clock_gates``; 672 on route runs 9 and 10b). Every other step
passed, each fault case failing as it must. Among them:

    clock_report: core_clk slow insertion max 2.747 mean 2.068 min 1.100 ns, skew 1.647 ns, report_clock_skew 2.254 ns, registers median 2.108 spread 1.647 ns, slew 141 ps
    clock_report: axi_clk slow insertion max 2.555 mean 1.891 min 1.066 ns, skew 1.489 ns, report_clock_skew 2.003 ns, registers median 1.801 spread 1.489 ns, slew 137 ps
    clock_report: core_clk typ insertion max 1.762 mean 1.329 min 0.689 ns, skew 1.073 ns, report_clock_skew 1.516 ns, registers median 1.352 spread 1.073 ns, slew 87 ps
    PASS  utilization final        53.11% with 1783635 um2 of cells and 1199547 um2 of macros over 5616660 um2 of core, against 52.5 to 53.5%

The final standard cells are 1,783,635 um2, 30,805 um2 fewer than route
run 15b's 1,814,440.

6 Open
======

- Setup: -0.051 ns on two endpoints (``s1_tag[7]`` and ``s1_tag[8]`` of
  the luma lookup), from ``u_addr_map.word_a[8]``, row ``ardara_mc:slack``.
- Wire buffers off their wires: the legalizer puts repair buffers that
  find no room in the full rows south of the chroma banks hundreds of
  microns away (260 of 4,212 new buffers more than 300 um off the way
  from driver to loads in the global-route stage). A trial of the
  global-route stage on this run's tree database with the legalizer's
  reach cut from 1000 x 600 um to 300 x 200 um, and the unchanged cells
  put back, stopped on ``DPL-0036``: 21 wire buffers found no place
  within that reach.
- Commit 284a97b (detour rounds without the wire-length limit) has no
  layout.
- The listed misses ``hit_latency`` and ``clock_gates``.
