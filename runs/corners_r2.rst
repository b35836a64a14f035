======================================================================
Route run 2 at sign-off's corners, electrical misses and the ECO stage
======================================================================

1 Run
=====

The routed database of route run 2 (``droute/droute.odb`` of commit c02dfbc,
0 DRC) was copied into a build folder of its own and taken through the
flow's corner extraction, the final stage in both modes and the ECO stage.
The global-route stage was run again from route run 2's clock-tree database.
The SDC files are those of commit c02dfbc, which sign-off run 2 read, and
sign-off run 2 is the reference throughout. Every session ran 4 threads, and
the detailed routing of the ECO stage 8.

2 Extraction at sign-off's corners
==================================

Sign-off extracts once with the kit's OpenRCX rules
(``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``,
model index 0, via resistance from the technology LEF). It then writes the
slow and fast SPEF with every capacitance scaled through the ``*C_UNIT``
line, by 1.12 for the slow corner (maximum RC) and 0.88 for the fast one
(minimum RC). Resistance is not scaled. The flow's final stage read the
nominal SPEF at both corners.

The flow now extracts and scales the same way, in a session of its own
(``extract_corners`` in ``flow/kit.tcl``). On route run 2 it took 77 s for
81,558 nets, and its slow and fast SPEF are identical to sign-off's except
for the date line::

    extracted in 77 s
    slow identical to sign-off slow_1p08V_125C
    fast identical to sign-off fast_1p32V_m40C

3 Flow against sign-off, path by path
=====================================

The final stage now times each mode in a session of its own and reads the
constraints between two reads of the corner SPEF, as sign-off does, so that
the port budgets take their reference pins from the extracted tree. On
route run 2 it gave::

    final: func, insertion 3.701 ns, slow setup -2.998/-660.376 hold -0.063/-0.359, fast setup 2.265/0.000 hold -0.073/-2.274, slew 223 cap 167 fanout 18
    final: shift, insertion 3.701 ns, slow setup -1.267/-214.380 hold -0.063/-0.359, fast setup 3.869/0.000 hold -0.073/-2.274, slew 223 cap 167 fanout 18

The table compares the slack in ns of the worst endpoints of each check with
sign-off run 2. "Nominal SPEF" is the old final stage, which read the
nominal SPEF at both corners. "Kit Liberty" is the new final stage, and
"sign-off Liberty" is the same session with the standard cells read from the
Liberty that sign-off reads.

======  ===========  ==================================================  =========  =========  =========  =========
Mode    Check        Endpoint                                            Sign-off   Nominal    Kit        Sign-off 
                                                                                    SPEF       Liberty    Liberty  
======  ===========  ==================================================  =========  =========  =========  =========
func    slow setup   ``u_ref_cache.u_bank_chroma1.u_macro/A_ADDR[2]``    -2.883     -2.022     -2.998     -2.883   
func    slow setup   ``u_ref_cache.u_chroma.error_flag[114]_reg/D``      -1.888     -1.330     -2.042     -1.888   
func    slow setup   ``u_ref_cache.u_chroma.error_flag[2]_reg/D``        -1.870     -1.313     -2.023     -1.870   
func    slow setup   ``u_ref_cache.u_chroma.error_flag[98]_reg/D``       -1.861     -1.306     -2.015     -1.861   
func    fast hold    ``u_weight_pred.u_luma.accept_reg/SCD``             -0.043     -0.057     -0.073     -0.043   
func    fast hold    ``..._pred.u_chroma.u_row_queue.count[1]_reg/SCD``  -0.037     -0.051     -0.067     -0.037   
func    fast hold    ``u_axi_reader.fill_storage[551]_reg/SCD``          -0.026     -0.072     -0.055     -0.026   
func    fast hold    ``u_weight_pred.u_chroma.strip[2]_reg/SCD``         -0.025     -0.039     -0.055     -0.025   
func    slow hold    ``u_weight_pred.u_luma.accept_reg/SCD``             -0.016     -0.086     -0.060     -0.016   
func    slow hold    ``..._pred.u_chroma.u_row_queue.count[1]_reg/SCD``  -0.003     -0.074     -0.049     -0.003   
func    fast setup   ``u_axi_reader.axi_rready_reg/D``                   2.355      2.198      2.265      2.345    
func    fast setup   ``u_pred_out.queue_entry[52]_reg/D``                2.621      2.474      2.537      2.623    
shift   slow setup   ``u_ref_cache.u_bank_chroma1.u_macro/A_ADDR[2]``    -1.207     --         -1.267     -1.207   
shift   slow setup   ``u_ref_cache.u_chroma.error_flag[114]_reg/D``      -1.132     --         -1.238     -1.132   
shift   slow setup   ``u_ref_cache.u_chroma.error_flag[98]_reg/D``       -1.103     --         -1.209     -1.103   
shift   slow setup   ``u_ref_cache.u_chroma.error_flag[2]_reg/D``        -1.100     --         -1.205     -1.100   
shift   fast hold    ``u_weight_pred.u_luma.accept_reg/SCD``             -0.043     --         -0.073     -0.043   
shift   fast hold    ``..._pred.u_chroma.u_row_queue.count[1]_reg/SCD``  -0.037     --         -0.067     -0.037   
shift   fast hold    ``u_axi_reader.fill_storage[551]_reg/SCD``          -0.026     --         -0.055     -0.026   
shift   fast hold    ``u_weight_pred.u_chroma.strip[2]_reg/SCD``         -0.025     --         -0.055     -0.025   
shift   slow hold    ``u_weight_pred.u_luma.accept_reg/SCD``             -0.015     --         -0.060     -0.015   
shift   slow hold    ``..._pred.u_chroma.u_row_queue.count[1]_reg/SCD``  -0.003     --         -0.049     -0.003   
shift   fast setup   ``...cache.u_chroma.u_miss_queue.unsent[2]_reg/D``  3.920      --         3.869      3.920    
shift   fast setup   ``...cache.u_chroma.u_miss_queue.unsent[1]_reg/D``  3.940      --         3.889      3.940    
======  ===========  ==================================================  =========  =========  =========  =========

At sign-off's corners the flow no longer reads optimistic, but with the
kit's Liberty its worst figures stay 30 to 114 ps under sign-off's (the
slow setup 114 ps in func and 60 ps in shift, the fast hold 30 ps). The
cause is the standard-cell Liberty. The flow reads revision 0.1.4 of the kit
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), and sign-off reads
revision 0.1.3 from the installed OpenROAD flow's platform. The two differ
in pin capacitance and in some table entries, for example 143.5 fF against
138.8 fF at ``clk``. On the worst setup path the launch clock arrives 35 ps
later and the data path takes 79 ps longer. With sign-off's Liberty every
one of the 35,187 endpoints lies within 10 ps of sign-off in each check and
mode, and the slew and capacitance counts are sign-off's (222 and 163). A
session with one corner gave the same figures as one with both, so the
corners do not mix in the flow's sessions.

4 Electrical misses
===================

Sign-off run 2 found 222 slew and 163 capacitance misses at the slow
corner::

    slew/func/slow_1p08V_125C  222 pins over; worst wire8948/A 4.367 ns (at most 2.507), _65319_/Y 4.358 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C  163 pins over; worst fanout12811/X 543.6 fF (at most 300), fanout12835/X 477.4 fF (at most 300)

The nets behind them run mostly on Metal5 along the channels. The table
lists some of the worst drivers, the stage that made each, and its load at
the slow corner as global route estimated it with the kit's wire models and
with fitted ones, against the extraction.

==========================================  ================  ============  =====  ======  ======  ========  ========  =========
Driver pin                                  Cell              Made at       Loads  Routed  Metal5  Kit est.  Fit est.  Extracted
                                                                                   (um)    (um)    (fF)      (fF)      (fF)
==========================================  ================  ============  =====  ======  ======  ========  ========  =========
``fanout12811/X``                           sg13g2_buf_1      placement     8      2128    1634    277       447       544
``fanout12835/X``                           sg13g2_buf_1      placement     8      1968    1578    254       421       477
``u_axi_reader.beat_data[22]_reg/Q``        sg13g2_sdfrbpq_1  synthesis     4      2076    1473    273       423       472
``u_axi_reader.beat_data[17]_reg/Q``        sg13g2_sdfrbpq_1  synthesis     4      1704    1295    226       365       444
``u_addr_map.chroma_job[28]_reg/Q``         sg13g2_sdfrbpq_1  synthesis     8      1899    904     305       373       416
``scan_link_10_756_buffer/X``               sg13g2_buf_1      stitching     1      1746    1178    228       345       403
``rebuffer21970/X``                         sg13g2_buf_1      global route  2      1731    1326    213       351       390
``u_bank_chroma1.u_macro/A_DOUT[24]``       SRAM 512x64       floorplan     1      648     635     70        142       169
==========================================  ================  ============  =====  ======  ======  ========  ========  =========

Of the 163 capacitance misses, 72 are SRAM output pins (64 fF limit) on nets
of 400 to 650 um, and 91 are cell outputs, mostly on nets of 1.3 to 2.1 mm: 58
registers and muxes from synthesis (mostly the fill bus of ``u_axi_reader``),
27 fanout and wire buffers from placement (nearly all ``sg13g2_buf_1``), 5 buffers
from stitching and the tree stage, and 1 rebuffer from global route. The
worst slew is an ``o21ai_1`` that drives ``u_ref_cache.chroma_bank_address[11]``
1.30 mm round luma row B (712 um of it on Metal5) to one wire buffer, with its
pins 362 um apart.

The wires follow their global routes to within 1% (``fanout12811``: 2128 um
routed, 2117 um of guides), so the length was known at global route, but
the load was not. A least-squares fit of the extraction on the routed
length per layer of the 41,492 nets over 20 um gives the values below,
against the kit's layer models that the flow used.

==========  ===============  =================  ===============  =================
Layer       Kit C (fF/um)    Extracted C        Kit R (ohm/um)   Extracted R
==========  ===============  =================  ===============  =================
Metal2      0.169            0.125              2.54             0.435
Metal3      0.183            0.164              1.54             0.441
Metal4      0.166            0.131              0.63             0.433
Metal5      0.086            0.189              0.68             0.441
Via1-Via4   --               --                 2 a via          20 a via
==========  ===============  =================  ===============  =================

With the kit's models, global route put the 91 cell-driven misses at a
median of 0.59 of their extracted load, and only 3 of them over 300 fF, so
its repair had nothing to do there. With the fitted models, scaled to each
corner, the median is 0.90, and 89 of the 91 stand over the 240 fF that a
20% margin asks for. The fix is in the global-route stage, which now
estimates with the fitted models at each corner (``set_corner_wire_models``
in ``flow/kit.tcl``) and repairs slew and capacitance with a 20% margin.
Placement estimates with ``set_wire_rc``, whose 0.173 fF/um is near the
length-weighted mean of the fit (0.155 fF/um), so it was left as it is.

On route run 2's global route the fitted models read 165 slew and 117
capacitance misses at the slow corner, against 27 and 47 with the kit's
models and 223 and 167 once extracted.

5 Margins from the drift between stages
=======================================

The drift is the slack of an endpoint after detailed routing and extraction
less its slack at global route, on route run 2's netlist, at sign-off's
corners and with the flow's Liberty. The margin is the loss that 5% of the
endpoints near failing exceed. The table gives it for both wire models.

============  ==========  ====================  =========  ============  ============  ===========
Check         Models      Endpoints near        Count      Median        Loss at 5%    Worst loss
                          failing at global                drift (ns)    (ns)          (ns)
                          route
============  ==========  ====================  =========  ============  ============  ===========
Slow setup    kit         under 0.5 ns          2164       +0.243        1.171         2.661
Slow setup    fitted      under 0.5 ns          2411       +0.164        0.404         0.797
Fast hold     kit         under 0.05 ns         160        +0.008        0.072         0.105
Fast hold     fitted      under 0.05 ns         247        +0.001        0.039         0.078
============  ==========  ====================  =========  ============  ============  ===========

The global-route and ECO stages repair with a setup margin of 0.40 ns and a
hold margin of 0.04 ns. A net repaired to 80% of its slew or capacitance
limit holds while the extraction reads at most 25% over the estimate, which
the fitted models meet on about 94% of the nets (the fit leaves 5% of the
nets more than 28% under their extraction).

The global-route stage was run again on route run 2's clock-tree database
with these settings. It now reads the constraints after the first
estimate, so that the port budgets take their reference pins from the
routed tree, as in sign-off. Route run 2's stage and the new one gave::

    groute: before repair, slow setup -3.010/-353.205 hold -0.253/-13.050, fast setup 2.347/0.000 hold -0.263/-28.409
    groute: overflow 0, wire length 7569612 um, antenna nets 0, slow setup -1.251/-49.336 hold 0.072/0.000, fast setup 2.279/0.000 hold -0.277/-2.381, slew 14 cap 19 fanout 14

    groute: before repair, slow setup -4.524/-1239.253 hold -0.286/-15.907, fast setup 2.320/0.000 hold -0.217/-32.293
    groute: after repair, slow setup -1.101/-25.245 hold 0.139/0.000, fast setup 2.364/0.000 hold 0.036/0.000
    groute: overflow 0, wire length 7571880 um, antenna nets 0, slow setup -1.161/-32.137 hold 0.099/0.000, fast setup 2.208/0.000 hold -0.003/-0.004, slew 5 cap 2 fanout 11

The new stage reads the slow corner at 1.12 times the fitted
capacitance, so its figures before repair are lower, and after repair it
stands 0.09 ns better in slow setup than route run 2's stage, which read
the nominal kit models. It added 1,486 cells (685 electrical, 473 setup and
328 hold buffers, 7 removed) and resized 1,200, against 701 and 372 in
route run 2. The stage took 44 minutes, against 33 in route run 2.

A first trial legalized these cells as before, and the legalizer moved
76,791 cells by 8.2 um on average and lengthened the wiring by 16%::

    total displacement     681026.0 u
    average displacement        8.2 u
    legalized HPWL        5817920.5 u
    delta HPWL                   16 %

Every cell that a repair leaves as it was is now locked around the
legalizer (``legalize_repairs`` in ``flow/kit.tcl``, shared with the ECO
stage). The wiring then grew by 1%, but some resized cells moved far (up to
622 um). Slow setup went from -0.972 ns at the end of the setup repair to
-1.101 ns once the cells were legalized and routed.

6 ECO stage
===========

The ECO stage reads the routed database and extracts it at both corners. It
repairs slew, capacitance and fanout, then setup by sizing alone, then hold,
first in the functional state and then with the test controls free. It
legalizes the new and resized cells with every other cell locked, routes the
touched nets again and repairs antennas.
On route run 2 it gave these lines (the "repaired" figures are
estimates, with the changed nets on their global routes)::

    eco: before, slow setup -2.998/-660.376 hold -0.063/-0.359, fast setup 2.265/0.000 hold -0.073/-2.274, slew 223 cap 167 fanout 18
    eco: repaired, slow setup -0.989/-9.803 hold 0.112/0.000, fast setup 2.265/0.000 hold 0.040/0.000, slew 2 cap 8 fanout 1
    eco: 632 cells added, 627 resized or moved, 2462 nets to route again
    eco: antenna round 1, 11 macro pins buffered, 5 nets left

The repair inserted 394 buffers for slew, capacitance and fanout and 105
hold buffers, and resized 99 cells for slew and 726 for setup. Legalization with the other cells locked moved
them 147 um at most and left the wiring unchanged (+0%). The detailed route
of the 2,462 touched nets took 15 minutes and ended with 0 violations, and
65 nets then broke the antenna rule, 11 of them on macro pins. Each
antenna round costs another detailed route of about 15 minutes.

The stage's own buffering of macro pins that break the antenna rule did
not work. Without a name, ``insert_buffer`` crashed (signal 11 in
``makeNewInstName``). With names, the 11 buffers and 123 diodes went in,
but the next detailed route left the buffered nets open::

    Error: checkConnectivity break, net net22943
    Error: checkConnectivity break, net antenna_net23585
    [ERROR DRT-0206] checkConnectivity error.

The antenna rounds now insert diodes only, as in the detailed-route stage.
An earlier trial with the same repair and legalization ran its first
diode round to a clean route and left 5 antenna nets (65 before). The
stage as it now stands has not run to its end, so its figures after routing
and extraction are missing. The table gives what was measured.

===================  ===========  ==============  ==============  =============
Figure               Sign-off     ECO stage,      ECO stage,      ECO stage,
                     run 2        before          repaired        after
                                                  (estimate)
===================  ===========  ==============  ==============  =============
Slow setup WNS       -2.883       -2.998          -0.989          not reached
Slow setup TNS       -528.5       -660.4          -9.8            not reached
Fast hold WNS        -0.043       -0.073          +0.040          not reached
Slow hold WNS        -0.016       -0.063          +0.112          not reached
Slew misses          222 (slow)   223             2               not reached
Capacitance misses   163 (slow)   167             8               not reached
===================  ===========  ==============  ==============  =============

7 Not done or not checked
=========================

- The flow times with the kit's standard-cell Liberty (revision 0.1.4)
  and sign-off with revision 0.1.3, so the flow's final figures stand 30 to
  114 ps under sign-off's. Reading the same Liberty in ``flow/kit.tcl``
  brings every endpoint within 10 ps. That change was not made here.
- The ECO stage did not run to its end in this work, so its figures after
  routing, its antenna count and its DRC count are not known, and sign-off
  was not run on its database. Its diode-only antenna loop ran one round
  in a trial, and not in its final form.
- Macro pins that no diode mends will stay in the antenna count.
- The new global-route stage was not followed by a detailed route here.
  Route run 3's global route, with the new stage, ended at -4.12 ns on a
  ``nand4_1`` that drives 0.41 pF with 7.18 ns of slew, a net that the
  repair left as it was. Its cause was not found.
- The flow counts 18 fanout misses where sign-off counts none. The
  difference was not traced.
- The fitted wire models come from route run 2 alone.
