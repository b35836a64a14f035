=========================================================
Route run 3: channel floorplan, designed tree, to GDS
=========================================================

1 Run
=====

``make gds`` stage by stage on the RTL of commit 5e32c19, which adds the fill
write stage beside the banks, with the flow of commit 7b17ce4. The stages
were started as their scripts were finished, each with ``-o`` on the stages
before it, so that each ran once. Detailed routing ran 12 threads and every
other stage 4. The ECO stage was not part of the chain (section 6).

The run brings in these changes against route run 2:

- The outline is the fixed figure of RTL freeze, and the chroma and luma
  channels are sized from the area of their units (172.30 and 323.50 um,
  against 120 and 200), each with a fence for global placement
  (placement run 9).
- Twelve balanced scan chains, with a lockup latch where chain 10 passes
  from ``core_clk`` to ``axi_clk``, and a shift SDC that times both tester
  clocks in phase with both resets inactive.
- The designed clock tree: root buffers, unit trunks at a computed spacing,
  taps, and the tree builder only below the taps and group gates.
- Global route with wire models fitted to extraction, at each corner, and
  margins derived from the drift between stages (*Route run 2 at sign-off's
  corners, electrical misses and the ECO stage*).
- The final stage extracts each corner as sign-off does and times ``func``
  and ``shift`` in sessions of their own.

2 Floorplan, placement and scan (placement run 9)
==================================================

The stage reports gave these lines::

    floorplan: channel chroma   ^u_chroma_(align|interp)\.        77442     112291     195569    0.574      1   172.30
    floorplan: channel luma     ^u_luma_(align|interp)\.         169851     246285     422681    0.583      2   323.50
    place: chroma_fence of 195569 um2, 4839 cells of 84976 um2 (43%)
    place: luma_fence of 422681 um2, 9521 cells of 188779 um2 (45%)
    place: worst setup slack -0.249 ns at the slow corner
    stitch: 13746 flops in 12 chains of 1146/1146/1146/1146/1146/1146/1145/1145/1145/1145/1145/1145 (spread 0.09%), lockup latches: chain 10 after flop 721, links 241.4 mm, 12 tie cells removed
    stitch: worst setup slack -0.265 ns at the slow corner

Two trials of the fenced placement stopped in legalization with DPL-0017.
The first, with a fence over the whole channel, stopped on a tie cell
(``_77271_``); the design review of the floorplan (R3-2) showed that the tie
cells and drivers of the bank inputs had no legal site within reach. The
second, with four rows along each pin edge left outside the fence, stopped
on ``_76498_``, a fence member that global placement had put inside its
fence, for a cause that was not found. The fences now steer global
placement only and are removed before legalization. The floorplan check
then passed in full: every register of the four channel units lies in its
channel (519 of 519 chroma, 1,304 of 1,304 luma), and the chains hold 1,145
to 1,146 flops.

3 Clock tree
============

::

    cts: insertion 3.299 ns, register spread 1.996 ns, slow setup -0.677/-66.376 hold 0.010/0.000, fast setup 1.859/0.000 hold -0.092/-0.355, slew 6 cap 9 fanout 0, 323 gates

The trial of the same script on route run 2's stitched database read 2.927
ns. On this floorplan luma row B and the tag RAMs lie 176 um further south
and the chroma capture registers further from the root, and the padded unit
trunks follow the latest register, so the insertion rose by 0.37 ns.

On the final database ``make clock-report`` gave the stages below for the
latest and the median ``core_clk`` register at the slow corner with the
derate (ns). It fails on the insertion (3.192 ns against 3.0), on the
register spread (1.874 ns against the budget of 1.8) and on the clock-pin
slew at the typical corner (780 ps for ``axi_clk`` at the fill FIFO and 310
ps for ``core_clk``, against 150).

========  =====  =====  =========  ============  ==========  ======  =====
Register  Port   Trunk  Unit gate  Distribution  Group gate  Leaves  Total
========  =====  =====  =========  ============  ==========  ======  =====
Latest    0.072  0.150  0.146      2.202         0.244       0.377   3.192
Median    0.073  0.153  0.141      1.322         0.254       0.525   2.470
Budget    0.10   0.20   0.25       1.50          0.25        0.70    3.00
========  =====  =====  =========  ============  ==========  ======  =====

The latest register lies in ``pred_out``, whose trunk carries 7 pad cells
(1.29 ns) to meet the latest register of the clock, so the distribution
stage holds the padding. The workload power of the clock fell from 35.2 of
72.5 mW in route run 2 to 27.8 of 65.6 mW (``make power-report``, typical
corner).

4 Global route
==============

::

    groute: before repair, slow setup -3.586/-1146.784 hold -0.162/-1.455, fast setup 2.273/0.000 hold -0.067/-1.415
    groute: after repair, slow setup -3.965/-386.107 hold 0.075/0.000, fast setup 2.295/0.000 hold 0.030/0.000
    groute: overflow 0, wire length 7966598 um, antenna nets 0, slow setup -4.120/-706.797 hold 0.025/0.000, fast setup 2.288/0.000 hold -0.269/-1.190, slew 29 cap 7 fanout 17

The figures before repair are at the slow corner with the fitted wire
models and 1.12 times their capacitance, so they read lower than route run
2's (-3.01 ns). The repair took the total from -1147 to -386 ns, but the
worst path grew worse. It runs from ``u_ref_cache.u_luma.stage_way_reg`` of
the new fill write stage into the decode of the luma ``error_flag``
registers, through ``_71410_``, an ``sg13g2_nand4_1`` that drives 0.41 pF at
7.18 ns of slew after the repair. The setup repair had reached -1.53 ns on
this path before the legalization and the second route, and the electrical
repair did not take up the net afterwards. Its cause was not found in this
session.

5 Detailed route and final database
===================================

::

    droute: antenna round 1 leaves 1 nets
    droute: antenna round 2 leaves 0 nets
    droute: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    final: 509 nets renamed apart from their drivers
    final: func, insertion 3.192 ns, slow setup -5.375/-714.056 hold 0.008/0.000, fast setup 2.311/0.000 hold -0.204/-0.982, slew 30 cap 13 fanout 21
    final: shift, insertion 3.192 ns, slow setup 17.641/0.000 hold 0.008/0.000, fast setup 18.285/0.000 hold -0.204/-0.982, slew 30 cap 12 fanout 21

The tree stage names each trunk net after the buffer that drives it. The
first final pass wrote that netlist as it was, and Verilator, which the
scan-shift and power benches use, rejected its 509 instances that share a
name with a net. The SPEF of that pass also left the same 509 clock nets
without parasitics, so its timing read an insertion of 3.035 ns and a fast
hold of -0.123 ns. The final stage now renames such a net with a suffix
before it writes the views, and the lines above are from that second pass,
in which every clock net has its parasitics.

Detailed routing ended with 6.34 m of wire and 630,788 vias. The worst
functional paths are the luma ``error_flag`` decode of section 4 (about
-5.3 ns). Below them the worst paths are the ``axi_reader`` fill FIFO at
-0.12 ns and a chroma line request into ``addr_map`` at -0.08 ns. The
paths that route run 2 missed by -2.02 ns (chroma miss-queue head to the
bank address) and -0.72 ns (fill FIFO word to the chroma ``error_flag``)
are no longer among the failing paths. Shift mode has no setup miss: its
worst path was -1.21 ns in sign-off run 2.

The table compares the final stage of both runs. Route run 2's figures are
from the nominal extraction that its final stage used, so its slack reads
optimistic against this run's.

=================================  ==============  ==============
Figure (final stage)               Route run 2     Route run 3
=================================  ==============  ==============
Extraction                         nominal         sign-off's
                                                   corners
Worst setup, slow, func (ns)       -2.022          -5.375
Total negative setup, slow (ns)    -273.5          -714.1
Worst setup, slow, shift (ns)      not timed       +17.641
Worst hold, fast (ns)              -0.072          -0.204
Insertion delay, slow (ns)         3.638           3.192
Slew and capacitance misses        120 and 111     30 and 13
Router DRC and antenna nets        0 and 0         0 and 0
Scan chains (flops)                784 to 1,178    1,145 to 1,146
=================================  ==============  ==============

6 ECO stage
===========

The ECO stage was not chained, because no run of it had reached its end
when this run's final stage started. A trial of ``flow/eco.tcl`` (commit
7b17ce4) on this run's routed database, in a scratch build folder beside
sign-off run 3, then ran to its end::

    eco: before, slow setup -5.275/-701.428 hold -0.114/-0.119, fast setup 2.385/0.000 hold -0.123/-1.593, slew 30 cap 13 fanout 21
    eco: repaired, slow setup -2.181/-524.448 hold 0.084/0.000, fast setup 2.384/0.000 hold 0.040/0.000, slew 2 cap 3 fanout 1
    eco: 245 cells added, 178 resized or moved, 974 nets to route again
    eco: antenna round 1 leaves 0 nets
    eco: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: after, slow setup -2.112/-508.815 hold 0.084/0.000, fast setup 2.390/0.000 hold 0.002/0.000, slew 3 cap 7 fanout 6

The trial read the routed database before the final stage renamed the 509
clock nets, so its extraction left those nets without parasitics, as the
first final pass did (section 5). Its figures therefore hold for the data
paths, and its clock arrivals are those of the unextracted trunks. Sign-off
was not run on its database, and it is not the database of this run. The
repair took the luma ``error_flag`` decode from -5.28 ns to about -2.1 ns
and the fast hold to +0.002 ns.

7 Next fixes
============

- The luma ``error_flag`` decode: find why the net of ``_71410_`` left the
  global-route repair at 0.41 pF, and repair it in the ECO stage.
- The ECO stage chained to the final stage (it ran to its end in the
  trial of section 6), reading the database with the nets renamed.
- The standard-cell Liberty of sign-off in the flow, which brings its
  figures within 10 ps of sign-off's on route run 2.
- Insertion delay: the padding of the unit trunks to the latest register.
