===========
Route run 4
===========

1 Run
=====

``make gds`` stage by stage on the RTL of commit 5e32c19 (unchanged since
route run 3), from route run 3's stitched database: synthesis, floorplan,
scan replacement, power grid, placement and stitching were not run again
and were marked old with ``-o``. Each later stage ran once, as its script
was committed, in a build folder of its own that was then copied to the
folder that sign-off reads. Detailed routing ran 12 threads and every other
stage 4.

The run brings in these changes against route run 3:

- The flow reads the standard-cell Liberty that sign-off times with (the
  OpenROAD flow platform's revision 0.1.3, in place of the kit's 0.1.4).
- Clock tree: 56 group gates whose registers spread over more than two
  trunk spacings are cloned, one gate for each group of registers within
  750 um; unit trunks with port registers are padded no further than
  0.3 ns above the mean arrival of their clock; port registers more than
  0.3 ns below the mean, and registers more than 1.6 ns before the latest,
  get pad cells at the head of their branch. Tree nets are named apart
  from their drivers.
- Global route: misses left after the incremental route of the repair get
  a buffer on their driver, electrical and sizing repair, and one more
  incremental route.
- A detour stage between global and detailed route repeats that check on
  the global routes of the database until no net is over its limits.
- The ECO stage is chained between detailed routing and the final
  database, and its setup repair may buffer.

2 Clock tree
============

::

    cts: trunk buffer sg13g2_buf_16, drive 0.393 kohm, input 0.0162 pF, spacing 375 um
    cts: 56 group gates over 750 um cloned into 228 more
    cts: 18 heads of early registers
    cts: core_clk port registers outside 0.30 ns of the mean 2.229 ns: 5, registers over 1.6 ns before the latest: 1
    cts: axi_clk port registers outside 0.30 ns of the mean 1.985 ns: 1, registers over 1.6 ns before the latest: 0
    cts: insertion 2.840 ns, register spread 1.709 ns, slow setup -0.064/-0.518 hold -0.062/-0.080, fast setup 2.345/0.000 hold -0.042/-0.629, slew 6 cap 9 fanout 0, 551 gates

The fill FIFO word gates of ``axi_reader`` each clocked 259 registers over
2.3 mm, and 57 group gates spanned more than two trunk spacings (route run
3's stitched database). Below one weak gate the builder strung long leaf
wires, and those leaves carried the clock-pin slew of sign-off run 3 (772
ps at the typical corner on 38 fill FIFO pins). With the clones every tree
below a group gate is local, and the latest register before padding fell
from 3.257 to 2.749 ns. The unit trunks took 13 pad cells (38 in route
run 3), because the cap at the port window held back ``pred_out`` (3 pads,
was 7) and the latest unpadded register came earlier.

A first tree of this script, with the port-register step alone, left the
core reset synchronizer at 0.58 ns against a latest register at 2.84 ns
(register spread 2.257 ns). The step was widened to any register more than
1.6 ns before the latest of its clock, and the second tree, above, is the
one of this run.

===============================  ==============  ==============
Figure (tree stage)              Route run 3     Route run 4
===============================  ==============  ==============
Insertion, slow (ns)             3.299           2.840
Register spread, slow (ns)       1.996           1.709
Setup, slow (ns)                 -0.677          -0.064
Group gates                      311             539
Pad cells on unit trunks         38              13
===============================  ==============  ==============

3 Global route and detour stage
===============================

::

    groute: overflow 0 after the first route, wire length 7929504 um
    groute: before repair, slow setup -4.375/-618.575 hold -0.112/-0.265, fast setup 2.519/0.000 hold -0.243/-2.919
    groute: after repair, slow setup -1.125/-252.882 hold 0.053/0.000, fast setup 2.595/0.000 hold -0.010/-0.010
    groute: 12 slew and capacitance misses after the reroute, 5 drivers buffered, slow setup -1.197/-267.922 hold 0.053/0.000, fast setup 2.595/0.000 hold -0.010/-0.010
    groute: overflow 0, wire length 7929504 um, antenna nets 0, slow setup -3.723/-299.657 hold 0.053/0.000, fast setup 2.595/0.000 hold -0.010/-0.010, slew 6 cap 2 fanout 7
    detour: from global route, slow setup -3.723/-299.657 hold 0.053/0.000, fast setup 2.595/0.000 hold -0.010/-0.010, slew 6 cap 2 fanout 7
    detour: round 1, 8 misses, 2 drivers buffered, slow setup -1.196/-267.881 hold 0.122/0.000, fast setup 2.595/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 1
    detour: after 1 rounds, antenna nets 11, slow setup -1.196/-267.881 hold 0.122/0.000, fast setup 2.595/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 1

Cause of the -5.28 ns of sign-off run 3, found by replaying route run 3's
global-route stage from its tree database: ``repair_design`` resized the
one load of ``_71410_`` (an ``sg13g2_nand4_1`` of the luma ``error_flag``
decode), which marked its 294 um net for the incremental route, and that
route sent it over 2,027 um round the east end and south side of
``u_bank_luma3`` (1,548 um of it on Metal5). Nothing after the route
checked slew or capacitance, and repair alone could not have mended it,
since it buffers along the placement tree and ``nand4_1`` has no larger
size. Legalization was not the cause: its largest move was 132 um.

In this run the repair's own reroute left 12 misses, which the new check
took to 0 at -1.197 ns. The antenna repair that follows rerouted the same
decode again and left a ``nand4_1`` on 0.37 pF (6.6 ns of slew, -3.72 ns).
The detour stage took it to 0 misses at -1.196 ns in one round.

The worst paths after the detour stage run from ``stage_set`` of the luma
fill write stage through the ``error_flag`` update logic, in which two
``nor4_2`` gates each drive about 0.13 pF (1.4 ns apiece at the slow
corner).

4 Detailed route, ECO stage and final database
==============================================

::

    droute: antenna round 1 leaves 0 nets
    droute: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: before, slow setup -2.340/-543.250 hold 0.047/0.000, fast setup 2.668/0.000 hold -0.031/-0.077, slew 0 cap 6 fanout 4
    eco: repaired, slow setup 0.288/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.040/0.000, slew 0 cap 3 fanout 1
    eco: 161 cells added, 23 resized or moved, 356 nets to route again
    eco: antenna round 1 leaves 0 nets
    eco: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: after, slow setup 0.262/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.041/0.000, slew 0 cap 3 fanout 2
    final: 0 nets renamed apart from their drivers
    final: func, insertion 2.857 ns, slow setup 0.262/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.041/0.000, slew 0 cap 3 fanout 2
    final: shift, insertion 2.857 ns, slow setup 18.093/0.000 hold 0.097/0.000, fast setup 18.540/0.000 hold 0.041/0.000, slew 0 cap 3 fanout 2

Detailed routing took 44 minutes with 12 threads and ended with 6.28 m of
wire and 620,452 vias. It read -2.34 ns on the luma ``error_flag`` logic
against -1.20 ns at global route. The ECO stage, now with buffering in its
setup repair, took the design to +0.288 ns on its estimate and +0.262 ns
after its incremental route, with no DRC, antenna or unrouted net. The
three capacitance misses are SRAM data outputs, and the two fanout misses
count antenna diodes, which sign-off leaves out of fanout. The tree stage's
nets carry their suffix, so the final stage renamed none.

The figures of the final stage equal sign-off run 4's in both modes: setup
+0.262 ns and hold +0.041 ns (fast) and +0.097 ns (slow), with the same
Liberty and extraction.

=================================  ==============  ==============
Figure (final stage)               Route run 3     Route run 4
=================================  ==============  ==============
Worst setup, slow, func (ns)       -5.375          +0.262
Total negative setup, slow (ns)    -714.1          0.0
Worst setup, slow, shift (ns)      +17.641         +18.093
Worst hold, fast (ns)              -0.204          +0.041
Insertion delay, slow (ns)         3.192           2.857
Slew and capacitance misses        30 and 13       0 and 3
Router DRC and antenna nets        0 and 0         0 and 0
Wire (m) and vias                  6.34, 630,788   6.28, 620,452
=================================  ==============  ==============

5 Clock report
==============

``make clock-report`` on the final database gave the stages below for the
latest and the median ``core_clk`` register at the slow corner with the
derate (ns). It fails on the register spread (1.841 ns against the budget
of 1.8) and on the clock-pin slew at the typical corner (301 ps for
``axi_clk`` at the fill FIFO and 211 ps for ``core_clk`` at the luma
``stage_data`` registers, against 150). The insertion delay passes.

========  =====  =====  =========  ============  ==========  ======  =====
Register  Port   Trunk  Unit gate  Distribution  Group gate  Leaves  Total
========  =====  =====  =========  ============  ==========  ======  =====
Latest    0.086  0.157  0.208      1.420         0.317       0.669   2.857
Median    0.086  0.157  0.208      1.004         0.242       0.377   2.075
Budget    0.10   0.20   0.25       1.50          0.25        0.70    3.00
========  =====  =====  =========  ============  ==========  ======  =====

=====================================  ==============  ==============
Clock figure, slow corner              Route run 3     Route run 4
=====================================  ==============  ==============
Latest ``core_clk`` register (ns)      3.192           2.857
Register spread ``core_clk`` (ns)      1.874           1.841
Clock-pin slew, typical (ps)           780 axi, 310    301 axi, 211
                                       core            core
=====================================  ==============  ==============

The group gate stage of the latest register (0.317 ns) is over its budget
of 0.25 ns: the weak ``sg13g2_slgcp_1`` drives the root of its tree. The
worst clock-pin slews lie below clones of the fill FIFO word gates, whose
registers still spread over up to 750 um.

6 Next fixes
============

- SRAM data outputs over their 64 fF limit: a buffer beside each macro
  output pin that the antenna diodes of its net take over the limit, in
  the ECO stage. ``flow/eco.tcl`` now does so (commit after this run). A
  trial of it on this run's routed database, in a scratch folder, ended
  with 0 DRC, 0 antenna and 0 unrouted nets, setup +0.181 ns, fast hold
  +0.041 ns and one capacitance miss (``u_bank_chroma0`` ``A_DOUT[38]``)
  against three::

      eco: 3 SRAM outputs buffered at their pins
      eco: after, slow setup 0.181/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.041/0.000, slew 0 cap 1 fanout 2

  The trial is not this run's database, and sign-off was not run on it.
- Clock-pin slew: clone the wide group gates at one trunk spacing rather
  than two, and split leaves below a weak gate's tree by position again
  after the repairs.
- Register spread: the spread target of the tree stage (1.6 ns) held at
  the tree's estimate (1.709 ns) and grew to 1.841 ns on the extracted
  layout.
- The one ``axi_clk`` port register over the window (``fill_storage[1005]``,
  0.536 ns against 0.5): the port window of the tree stage reads the
  placement estimate and lost 0.24 ns of its 0.2 ns margin.
