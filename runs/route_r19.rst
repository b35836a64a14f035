============
Route run 19
============

1 Run
=====

Route run 19 is ``make gds`` in a working checkout with the Makefile's
thread counts, on the RTL of release 3.0, with two flow changes against
release 3.0: the TopMetal2 VDD and VSS rings 5 um apart in place of 4
(commit 75865ff), and an antenna diode (``sg13g2_antennanp``) within 30 um
of every SRAM input and of every gate that an SRAM output drives (commit
abaea68, ``flow/diodes.tcl``). Its build folder started empty at commit
abaea68, which ran synthesis to global route. The second round of that
commit's detour stage ran for over 55 minutes in the incremental global
route (maze routing, one thread busy) and was stopped by hand (its process
group, by id). Commit 71b4ed8 ends the detour stage's loop when a round
leaves as many slew and capacitance misses as it found; only the detour
stage's inputs changed, so ``make gds`` at commit 71b4ed8 took synthesis to
global route as built and ran the detour stage and every later stage.
``make check-antenna`` ran at commit 2996473, which changes only the
antenna report's database reader.

``make signoff``, the hand-off views, the project's own checks and
``signoff run`` were not run on this layout (section 6).

2 Stages
========

The stages printed::

    groute: 1472 diodes for 3602 SRAM pins and gates, 20 without one within 30 um, farthest 30.0 um
    groute: overflow 0 after the first route, wire length 8353188 um
    groute: after repair, slow setup -0.609/-14.386 hold 0.029/0.000, fast setup 2.527/0.000 hold -0.041/-0.041
    groute: 170 more diodes after the repairs, 17 of 3584 SRAM pins and gates without one within 30 um, farthest 30.0 um
    groute: overflow 0, wire length 8353188 um, antenna nets 1, slow setup -0.779/-42.847 hold 0.065/0.000, fast setup 2.581/0.000 hold -0.026/-0.026, slew 4 cap 1 fanout 6
    detour: removing 67 chained rebuffer cells
    detour: round 1, 4 misses, 1 drivers buffered, 0 cells put back, 33 diodes, slow setup -1.153/-34.377 hold 0.124/0.000, fast setup 2.593/0.000 hold 0.040/0.000, slew 3 cap 1 fanout 4
    detour: after 1 rounds, antenna nets 166, slow setup -1.153/-34.377 hold 0.124/0.000, fast setup 2.593/0.000 hold 0.040/0.000, slew 3 cap 1 fanout 4
    droute: antenna round 1 leaves 0 nets
    droute: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: before, slow setup -1.704/-35.227 hold 0.080/0.000, fast setup 2.593/0.000 hold -0.034/-0.067, slew 3 cap 8 fanout 8
    eco: 9 SRAM outputs buffered at their pins
    eco: 379 buffers beside 578 clock pins over 0.14 ns at the slow corner
    eco: repaired, slow setup -0.629/-12.768 hold 0.136/0.000, fast setup 2.549/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0
    eco: 71 diodes added, 52 of 3582 SRAM pins and gates without one within 30 um, farthest 29.9 um
    eco: after, slow setup -0.645/-16.771 hold 0.129/0.000, fast setup 2.555/0.000 hold 0.019/0.000, slew 0 cap 1 fanout 5
    eco: 55 diodes added, 47 of 3582 SRAM pins and gates without one within 30 um, farthest 29.9 um
    eco: second, slow setup -0.645/-16.772 hold 0.123/0.000, fast setup 2.555/0.000 hold 0.017/0.000, slew 0 cap 1 fanout 5
    resize: repaired, slow setup 0.146/0.000 hold 0.192/0.000, fast setup 2.598/0.000 hold 0.080/0.000, slew 0 cap 1 fanout 5
    resize: 49 diodes added, 47 of 3582 SRAM pins and gates without one within 30 um, farthest 29.9 um
    resize: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    resize: after, slow setup 0.012/0.000 hold 0.193/0.000, fast setup 2.600/0.000 hold 0.064/0.000, slew 0 cap 1 fanout 5
    final: func, insertion 2.745 ns, slow setup 0.012/0.000 hold 0.193/0.000, fast setup 2.600/0.000 hold 0.064/0.000, slew 0 cap 1 fanout 5
    final: shift, insertion 2.745 ns, slow setup 17.875/0.000 hold 0.193/0.000, fast setup 18.462/0.000 hold 0.064/0.000, slew 0 cap 1 fanout 5
    final: func_typ, typ setup 1.891/0.000 hold 0.132/0.000, slew 0 cap 0 fanout 5
    target                          figure  bound     result  where
    setup, slow corner           +0.012 ns  >= 0.087  MISSED  func: u_ref_cache.u_chroma.u_reader.ahead_plan[5]_reg/D
    hold, fast corner            +0.064 ns  >= 0.02   met     func: u_list_builder.active_half_reg/SCD
    port register skew            0.376 ns  <= 0.45   met     early, u_cmd_in.ready_q_reg/CLK core_clk slow, 406 port registers
    core insertion, slow          2.745 ns  <= 2.95   met     u_list_builder.write_weights[24]_reg/CLK
    clock-pin slew, typical        96.5 ps  <= 140    met     u_list_builder.u_stores.store_luma_base64[362]_reg/CLK, 14283 pins
    margins: 1 of 5 targets missed: setup, slow corner
    stream_gds: wrote build/ardara_mc/final/final.gds with 340 cells

The final netlist holds 2,334 ``sg13g2_antennanp`` cells, 1,850 of them
placed by ``flow/diodes.tcl`` (``macro_diode_*``) and the rest by the
router's antenna repair. 47 of the 3,582 SRAM pins and SRAM-driven gates
have no diode within 30 um.

.. image:: route_r19.png

The picture is the final database of this run (``scripts/layout_picture.py``).

3 Antenna check
===============

``make check-antenna`` ran the kit's antenna deck, edited at run time so
that a driver or diode counts on a layer only when the metal up to that
layer joins it, on the final GDS with the SRAMs' own metal and gates
(KLayout from 18:51:58 to 19:19:53, 4 threads), and its report printed::

    antenna_report: gate at (2330.57, 1148.07) in clock_gate_clone_116 (sg13g2_slgcp_1): cumulative ratio 201.0 from Metal4 on, against 200 (stands)
    antenna_report: gate at (2330.57, 1146.36) in clock_gate_clone_116 (sg13g2_slgcp_1): cumulative ratio 201.0 from Metal4 on, against 200 (stands)
    antenna_report: gate at (2267.16, 1699.97) in fanout19743 (sg13g2_buf_1): cumulative ratio 200.4 from Metal3 on, against 200 (stands)
    antenna_report: gate at (2267.16, 1698.24) in fanout19743 (sg13g2_buf_1): cumulative ratio 200.4 from Metal3 on, against 200 (stands)
    antenna_report: gate at (438.37, 547.08) in fanout13143 (sg13g2_buf_1): cumulative ratio 200.1 from Metal4 on, against 200 (stands)
    antenna_report: gate at (438.37, 545.36) in fanout13143 (sg13g2_buf_1): cumulative ratio 200.1 from Metal4 on, against 200 (stands)
    antenna_report: PASS 26 items, 6 gates at or over the metal ratio limit of 200, 0 of them over 220, 0 items of other rules

The highest ratio is 201.0, within the 220 that may stand, and no SRAM pin
is at or over 200. A GDS streamed from the detailed-route database gave the
same report.

4 TopMetal rules
================

The kit's KLayout DRC runner ran the TopMetal1 and TopMetal2 tables on the
final GDS::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/ardara_mc/final/final.gds \
        --topcell=ardara_mc --table=topmetal2 --table=topmetal1 --no_feol --no_density --run_dir=DIR

It ran TM1.a, TM1.b, TM2.a, TM2.b and TM2.bR and printed ``KLayout DRC Check
Passed: No DRC violations detected in the layout`` (113 s). The same tables
on a GDS streamed from the detailed-route database printed the same. The
other tables of the deck were not run on this layout.

5 Electrical misses at the final stage
======================================

The final stage's ``report_check_types`` lists five fanout misses and one
capacitance miss at the slow corner, where route run 17 had none:

===============================================  ===================  =======================================
Pin                                              Figure               Loads
===============================================  ===================  =======================================
``fanout27064/X`` (``sg13g2_buf_1``)             10, limit 8          7 SRAM inputs and 3 diodes
``fanout27066/X`` (``sg13g2_buf_1``)             10, limit 8          7 SRAM inputs and 3 diodes
``fanout27065/X`` (``sg13g2_buf_1``)             9, limit 8           6 SRAM inputs and 3 diodes
``fanout27067/X`` (``sg13g2_buf_1``)             9, limit 8           7 SRAM inputs and 2 diodes
``fanout19939/X`` (``sg13g2_buf_1``)             9, limit 8           8 clock-gate enables and 1 diode
``u_ref_cache.u_bank_luma0.u_macro/A_DOUT[44]``  0.07 pF, limit 0.06  one buffer (``wire15047``) and 4 diodes
===============================================  ===================  =======================================

The loads were counted on the final database (``odb``, by instance). The
diodes count as loads in the timer, so a diode beside each SRAM input or
SRAM-driven gate adds to the fanout of drivers that were at the limit, and
the diodes that later stages add beside moved gates stay on the net with
the earlier ones. Sign-off's electrical check was not run on this layout.

6 Not run
=========

The session's time did not allow ``make signoff`` (the hand-off views, the
own checks with their fault cases and ``signoff run``, about four hours on
this machine) after this run, so route run 19 has no sign-off figures and
no release. Its setup miss against the flow's target and the electrical
misses of section 5 are listed in the README's known issues.
