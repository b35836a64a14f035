=================================
Hand-off views of route run 10b
=================================

1 Run
=====

The hand-off views were written again from the final database of route run
10b (SHA-256 ``18e92c4f...163c142c``), this time with plain hand-off SDCs
and ``shift`` models, and read back by ``make handoff-check``. A build folder
of its own held copies of every stage of route run 10b from synthesis to the
GDS with their ``inputs.sha`` files and times, so that make rebuilt no
stage before the views::

    make handoff-check HANDOFF_RUN="route run 10b"
    make handoff-fault

The scripts were those of commit c822cc3. Every session was held to two
processor cores. The views and SDCs took 16 minutes, the check 16 minutes
and the fault test 6 minutes.

2 Reference pins
================

Sign-off times each mode and corner in a session of its own, and its
``at_mean_arrival`` picks the register nearest the mean clock arrival of
that corner. On this database it picks other registers at the two corners,
as listed below, so no single pin is exactly what sign-off used.

=========  ======  ==================================================  ============
Clock      Corner  Register that sign-off picks                        Mean arrival
=========  ======  ==================================================  ============
core_clk   slow    ``u_weight_pred.u_luma.strip_buffer[274]_reg``      1.986 ns
core_clk   fast    ``u_ref_cache.u_chroma.read_job[161]_reg``          0.869 ns
axi_clk    slow    ``u_axi_reader.u_gather.held[1][188]_reg``          1.750 ns
axi_clk    fast    ``u_axi_reader.beat_data[19]_reg``                  0.774 ns
=========  ======  ==================================================  ============

The hand-off SDC therefore takes the pin that the same procedure picks with
both corners loaded, the register nearest the mean at both. For
``core_clk`` that is ``u_ref_cache.u_chroma.u_reader.planned_target[2]_reg``,
2 ps before the mean at the slow corner and on it at the fast corner, and for
``axi_clk`` ``u_axi_reader.beat_data[22]_reg``, 1 and 2 ps before. Plain
numbers were not taken, since one number cannot follow the clock from 1.986
ns at the slow corner to 0.869 ns at the fast corner.

3 Results
=========

The check passed with no problem. The hand-off SDCs in plain OpenSTA agreed
with the sign-off SDCs in OpenROAD within 4.2 ps at every port, mode and
corner, as listed below (largest offset at any port, hand-off less
sign-off).

======  =====================  =====================  =====================
Mode    Slow, setup / hold     Typical, setup / hold  Fast, setup / hold
======  =====================  =====================  =====================
func    +1.5 / +1.3 ps         +4.2 / +3.8 ps         +1.1 / +1.0 ps
shift   -1.4 / +1.3 ps         -4.2 / +3.8 ps         +1.1 / +1.0 ps
======  =====================  =====================  =====================

The ``shift`` models read within 1.5 ps of the flat analysis in ``shift``,
and the ``func`` models within 1.5 ps (1.7 ps on route run 8b). Some check output
of the run is quoted below::

    func  slow    worst setup    254       0.126       0.126    +0.0
    func  fast    worst hold     254       0.002       0.002    +0.0
    check_views: PASS, 0 problems

The fault test failed on all four damaged copies as it must::

    check_views: FAIL func fast: pred_valid clock-to-output max on core_clk: model 1.614 ns, flat 1.292 ns, off by +322.3 ps
    check_views: FAIL LEF pin cmd_valid missing
    check_views: FAIL func slow: port pred_valid setup: hand-off 2.833 ns, sign-off 2.934 ns, off by -101.4 ps
    check_views: FAIL ardara_mc_func.sdc names /opt/signoff/sdc.tcl, at_mean_arrival, source, which a reader without sign-off lacks
    check_views: FAIL func slow: the hand-off session had sign-off procedures after reading the SDC ([1, 1, 1])

The copy that calls ``at_mean_arrival`` again still timed within 1.6 ps of
sign-off, because the procedure ran in the OpenSTA session of this machine.
Only the search of the file and the session's report of the procedures
catch it, and both did.

Not run: the ``signoff`` command on the new views, and a read of the hand-off
SDC in any timer other than OpenSTA and OpenROAD.
