==========================================
Route run 1: the first pass to GDS
==========================================

1 Run
=====

``make gds`` on commit aa89ef0 with the stages ``cts``, ``groute``, ``droute``,
``final`` and ``gds`` added to the flow, from the stitched database of
placement run 7. Detailed routing ran 8 threads, every other stage 4.

2 Clock tree
============

The stage report gave this line::

    cts: insertion 3.582 ns, register spread 1.485 ns, slow setup -0.532/-38.202 hold 0.049/0.000, fast setup 2.111/0.000 hold 0.021/0.000, slew 1 cap 0 fanout 0, 321 gates

The builder makes one tree for each gated net and balances them against each
other with delay buffers, so the latest register is clocked 3.58 ns after the
``clk`` pin at the slow corner with the late derate, against the 3.0 ns of the
specification. Its report of the clock latency gives the spread::

    1.01         network latency u_axi_reader.u_gather.count[3]_reg/CLK
            3.64 network latency u_axi_reset_sync.stage1_reg/CLK

Three things make up the insertion: the binary levels of ``sg13g2_buf_16``
below each gate (about 0.13 ns a level, six to eight levels below a unit gate
with a thousand sinks), the delay buffers that the builder adds to balance the
macro and register branches, and the two gate levels with their drive
buffers. The stage removes the builder's root buffers, the delay buffers in
front of SRAM clock pins and chained rebuffer cells (8, 23 and 52 in this run).
A tree of this kind cannot reach 3.0 ns. An own trunk from the unit gates,
with one buffer level a 200 um step and no balancing buffers, is the fix that
follows from the figures; it is not built yet.

The worst setup path after the tree runs from the fill FIFO's read pointer in
``u_axi_reader`` (north-west corner) through the FIFO word mux to the miss
queue of ``u_ref_cache``, -0.53 ns, where the spread of 1.5 ns between the
branches of the two units counts against it.

3 Global route
==============

The stage report gave these lines::

    groute: overflow 0 after the first route, wire length 7560604 um
    groute: before repair, slow setup -6.390/-334.690 hold -0.243/-1.181, fast setup 2.077/0.000 hold -0.361/-10.833
    groute: after repair, slow setup -2.549/-35.807 hold -0.535/-11.598, fast setup 2.303/0.000 hold -0.689/-59.005

The route has no overflow with the adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above. The worst setup paths run from ``u_chroma_align`` to
``u_chroma_interp`` (-2.53 ns): the blend of the chroma interpolator is 22
logic levels (7.8 ns at placement with ideal clocks), and its cells lie on
both sides of luma row B, so nets that placement estimated as short detour
round the macro row (0.19 pF, 2.4 ns slew on one ``xnor2_1``). The hold misses
at the fast corner (-0.69 ns) are scan links between FIFO words behind
different group gates, timed with the test controls free.

4 Detailed route
================

The first detailed route ran 80 minutes with three antenna rounds and then
stopped in the stage's own wire-length count (a ``dbWire`` length that Tcl
cannot read as an integer), before the database was written::

    droute: antenna round 3 leaves 1 nets
    Error: droute.tcl, 72 expected integer but got "_803e3cec0a560000_p_uint64_t"

The count was taken out, and the stage was run again from the global route.
The second run took 72 minutes with three antenna rounds::

    droute: antenna round 1 leaves 4 nets
    droute: antenna round 2 leaves 1 nets
    droute: antenna round 3 leaves 1 nets
    droute: 0 DRC violations, 1 antenna nets, 0 unrouted nets

The router's wire length is 6.03 m (Metal2 1.34, Metal3 2.19, Metal4 1.11,
Metal5 1.39 m, nothing on Metal1 or above Metal5), with 613,095 vias.

5 Final database
================

The final stage extracts the routed layout with the OpenRCX rules of the
installed flow's sg13g2 platform (nominal, for both corners) and gave::

    final: insertion 3.372 ns, slow setup -3.456/-222.698 hold -0.246/-2.453, fast setup 2.281/0.000 hold -0.368/-26.969, slew 214 cap 147 fanout 7

The worst paths by group are listed below.

======================================  ==========  ==========================================
Group and corner                        Worst (ns)  Path
======================================  ==========  ==========================================
``core_clk`` setup, slow                -3.46       ``u_chroma_align`` to ``u_chroma_interp``
                                                    blend (detour round luma row B)
``axi_clk`` setup, slow                 -1.74       one gather flop (``_82114_``) to the fill
                                                    FIFO words
reset recovery, slow                    -0.27       core reset synchronizer to ``read_job``
``axi_clk`` hold, fast                  -0.37       scan links between fill FIFO words
======================================  ==========  ==========================================

Timing repair at the global route did not hold through detailed routing:
setup went from -2.53 to -3.46 ns and fast hold from -0.69 to -0.37 ns, and
the slew and capacitance misses rose from 47 and 7 to 214 and 147. The whole
sign-off run on this database is recorded in *Sign-off run 1*.

6 Causes and next fixes
=======================

The figures point at the causes below. The first two are beyond what the
repair can reach.

- ``chroma_interp`` lies on both sides of luma row B, and no signal crosses a
  macro row north to south, so nets of about 250 um of bounding box route at
  about 0.2 pF. A placement region that keeps the unit in the chroma channel
  is the fix.
- The tree builder's balancing sets the insertion delay (section 2). An own
  trunk from the unit gates is the fix.
- The AXI-side misses start at one gather flop (``_82114_``, a name that
  synthesis gave) and end at the fill FIFO words. The path was not read in
  full, so its cause is not settled yet.

7 Not run
=========

The ECO stage (``flow/eco.tcl``) and the hand-off views (``make handoff``)
were written but not run on this database.
