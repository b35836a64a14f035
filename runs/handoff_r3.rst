=================================
Hand-off views of route run 3
=================================

1 Run
=====

The hand-off views were written from the final database of route run 3 and
read back by ``scripts/check_views.py``. A build folder of its own held
links to route run 3's final stage (``final.odb``, ``final.v``,
``final.def``, ``final.gds`` and the SDC copies) and to the grid stage's
``power_sources.toml``. Without ``-o``, ``make -n handoff`` listed every
stage from synthesis on, because the content hashes of a new build folder
are new. Both targets were therefore run with the final database and GDS
marked as old, in the way route run 3 chained its stages::

    make -j2 handoff-check BUILD_DIR=<folder> -o <folder>/final/final.odb -o <folder>/final/final.gds
    make handoff-fault     BUILD_DIR=<folder> -o <folder>/final/final.odb -o <folder>/final/final.gds

Every OpenROAD session ran 4 threads. The views took 6 minutes (two
corners at a time), the check 6 minutes and the fault test 10 seconds.
``flow/kit.tcl`` read the standard cells from the OpenROAD flow's platform
Liberty (revision 0.1.3) in every session of the run.

2 Faults found in the view script
=================================

The script had never run. The first run wrote every view without an error,
and the read-back then found the faults below.

The parasitics were read once, before the SDC, so that the SDC's loads
were timed wrongly in the model. The script now sets the flow's wire models
and reads the SPEF again after the SDC, as the final stage does. With the
kit's standard-cell Liberty, the fast model's ``pred_error`` arc at 1 fF
moved from 1.482 to 1.443 ns.

``file copy`` of the linked netlist copied the link, so the hand-off folder
held a link into the run folder. The netlist and SDC are now copied with
``cp``, and the abstract is written before extraction, which drops the
router's patches from the database.

The models from ``write_timing_model`` carry no derate, and each output has
one arc, from the late paths. A chip that times the model with the SDC's
5% derates gets the clock-to-output delays right, because it derates the
delay arcs. It does not derate setup and hold values, so those read short
of the flat analysis. The script now sets the setup and hold values to the
flat figures with the derates and without uncertainty, and gives each
output an early arc (``min_delay_arc``), moved from the late one by the
flat difference between early and late paths. On this database the early
arcs are within 1 ps of the late ones. With the kit's standard-cell Liberty,
the late arcs read the fast clock-to-output up to 61 ps late for hold.

The table gives the worst offset of the model against the flat analysis
(ps, model less flat) before and after that change. A negative setup or
hold offset is optimistic at the chip.

===================  ======  ======  ======  ======  ============
Check                Slow,   Slow,   Fast,   Fast,   Fast, both
                     before  after   before  after   corners
                                                     loaded
===================  ======  ======  ======  ======  ============
core_clk setup       -299.9  +0.0    -116.6  +0.0    -116.6
core_clk hold        -203.3  +0.0    -82.8   -0.0    -82.8
axi_clk setup        -152.2  +0.0    -67.5   +0.0    -67.5
axi_clk hold         -146.5  -0.0    -65.8   -0.0    -65.8
core_clk out, max    -3.7    -3.7    -5.6    -5.6    +2360.6
core_clk out, min    -2.7    -2.7    -5.2    -5.2    +2076.5
axi_clk out, max     -6.9    -6.9    -8.6    -8.6    +2785.0
axi_clk out, min     -6.6    -6.6    -7.9    -7.9    +2463.6
===================  ======  ======  ======  ======  ============

The last column is a fast model written with both corners loaded
(``-scene fast``). It carries the slow corner's clock-to-output delays, up
to 4.75 ns against 1.97 ns flat, and the slow corner's nominal conditions.
A chip timed with it would see every output of the block 2 ns late, which
hides hold at the receiving registers. The flow writes each corner in a
session of its own, and the check compares the fast view with the flat fast
analysis.

3 Views
=======

The hand-off folder holds ``ardara_mc.gds``, ``ardara_mc.lef``,
``ardara_mc.v``, ``ardara_mc_func.sdc``, ``ardara_mc_shift.sdc`` and a
Liberty and a SPEF at each of the slow, typical and fast corners.

The abstract opens as below::

    VERSION 5.8 ;
    MACRO ardara_mc
      FOREIGN ardara_mc 0 0 ;
      CLASS BLOCK ;
      SIZE 2686.56 BY 2014.74 ;

The check counted the pins below. Every signal pin lies on the edge of its
interface, and the supply pins have a TopMetal2 shape at each of the six
taps of their rail. Obstructions are written on Metal1 to Metal5, TopMetal1
and TopMetal2.

=============  ======  ==========  =====================================
Edge           Pins    Layer       Interface
=============  ======  ==========  =====================================
West           66      Metal3      command stream
North          126     Metal2      AXI read port, ``axi_clk``,
                                   ``axi_rst_n``
East           36      Metal3      prediction stream
South          28      Metal2      ``clk``, ``rst_n``, test
VDD, VSS       2       Metal1,     28 TopMetal2 shapes each, with the
                       Metal5,     six taps of each rail
                       TopMetal1,
                       TopMetal2
=============  ======  ==========  =====================================

4 Port timing against the flat analysis
=======================================

``check_views.py`` reads the LEF and each Liberty into OpenROAD, links the
model in a wrapper and times it with the SDC's clocks, uncertainty, derates
and loads. A flat session of the final database at the same corner reads
the same SDC (without driving cells, as the views were written) and the
hand-off SPEF. The tolerance is 10 ps, a fifth of the 50 ps hold
uncertainty. The table gives the worst value of each check over its ports
(ns) and the largest offset (ps).

======  ========  ===================  =====  =======  =======  ======
Corner  Clock     Check                Ports  Flat     Model    Offset
======  ========  ===================  =====  =======  =======  ======
slow    axi_clk   setup                71     1.668    1.668    +0.0
slow    axi_clk   hold                 71     1.217    1.217    -0.0
slow    axi_clk   clock-to-output max  33     4.781    4.781    -6.9
slow    axi_clk   clock-to-output min  33     3.049    3.046    -6.6
slow    core_clk  setup                77     2.531    2.531    +0.0
slow    core_clk  hold                 77     1.734    1.734    +0.0
slow    core_clk  clock-to-output max  46     4.095    4.095    -3.7
slow    core_clk  clock-to-output min  46     2.227    2.224    -2.7
typ     axi_clk   setup                71     1.094    1.094    +0.0
typ     axi_clk   hold                 71     0.815    0.815    -0.0
typ     axi_clk   clock-to-output max  33     2.965    2.964    -7.9
typ     axi_clk   clock-to-output min  33     1.897    1.897    -7.5
typ     core_clk  setup                77     1.567    1.567    +0.0
typ     core_clk  hold                 77     1.177    1.177    +0.0
typ     core_clk  clock-to-output max  46     2.558    2.554    -5.1
typ     core_clk  clock-to-output min  46     1.393    1.390    -4.1
fast    axi_clk   setup                71     0.754    0.754    +0.0
fast    axi_clk   hold                 71     0.653    0.653    -0.0
fast    axi_clk   clock-to-output max  33     1.969    1.968    -8.6
fast    axi_clk   clock-to-output min  33     1.260    1.260    -7.9
fast    core_clk  setup                77     1.017    1.017    +0.0
fast    core_clk  hold                 77     0.848    0.848    -0.0
fast    core_clk  clock-to-output max  46     1.723    1.718    -5.6
fast    core_clk  clock-to-output min  46     0.927    0.924    -5.2
======  ========  ===================  =====  =======  =======  ======

The check ended as follows::

    check_views: NOTE fast: axi_rst_n setup on axi_clk is -0.331 ns in the model, and the SDC gives the port no delay
    check_views: NOTE fast: rst_n setup on core_clk is -0.054 ns in the model, and the SDC gives the port no delay
    check_views: PASS, 0 problems

The fault test damaged one copy of the views at a time, and the check
failed on each::

    check_views: FAIL fast: pred_valid clock-to-output max on core_clk: model 2.111 ns, flat 1.689 ns, off by +421.7 ps
    check_views: FAIL LEF pin cmd_valid missing
    handoff-fault: the damaged views failed as they must

With ``cmd_valid`` removed from the abstract, the wrapper also lost the
pin's setup and hold arcs at every corner, which the check reported as well.

5 Not checked
=============

- The GDS is checked only for presence. It is not read back or compared
  with the abstract.
- The Liberty is written for ``func`` only. No model of the ``shift`` mode
  is written, and its SDC is handed off as a copy.
- Both SDC copies source the sign-off command's SDC procedures and name internal pins, so
  they serve timing of the block's own netlist, not of its model.
- The reset ports have no delay in the SDC, which bounds them with
  ``set_max_delay``, so their model arcs (the notes above) are not
  compared.
- The setup and hold values of the models are taken from the same flat
  analysis that the check repeats. For them the check confirms the writing
  and reading of the Liberty, not an independent extraction. The
  clock-to-output arcs come from ``write_timing_model`` and are compared
  independently.
- The largest clock-to-output offset, 8.6 ps at the fast corner, is close
  to the 10 ps tolerance.
- The comment above the derated port timing in ``flow/views.tcl`` was
  reworded after the run, with no change to its commands.
