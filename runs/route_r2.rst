==========================================
Route run 2: chroma fence and trimmed tree
==========================================

1 Run
=====

``make gds`` with the flow of commit ae90405 on the RTL of commit aa89ef0.
Placement and stitching were made once and then reused, and a rebuild from
the committed scripts gave the same stitched database (every instance,
location, orientation and connection compared). Detailed routing ran 12
threads, every other stage 4. The changes against route run 1 follow from
its section 6. The sign-off run on its final database is recorded in
*Sign-off run 2*.

2 Placement
===========

``chroma_align`` and ``chroma_interp``, with every cell of their input cones
that drives nothing else, are held in an exclusive region in the east side
channel beside the chroma row::

    place: chroma_fence of 276365 um2, 4747 cells of 84943 um2 (31%)
    place: worst setup slack -0.244 ns at the slow corner

Repair and tree buffers join no group, so every cell whose centre lies in the
fence joins its group before each legalization. A cell that the tree
builder or a repair leaves on a macro is first moved onto its nearest
connected pin outside the macros, so that legalization keeps it on the side
of its loads. Route run 1 had a leaf buffer of the ``u_gather`` clock 250 um
north of its four registers, behind luma row A, with 2.7 mm of clock wire
and 869 ps of clock-pin slew.

Two other placements were tried and dropped. The table gives their slack at
placement.

====================================  ==========  ==========================================
Placement                             WNS (ns)    Cause
====================================  ==========  ==========================================
Chroma fence (this run)               -0.244      ``u_ref_cache`` request address, as before
Chroma fence and a ``luma_interp``    -4.352      six-tap filter spread over the whole fence
fence in the east channel                         (48% full), 31 levels at 0.04 pF a net
Chroma fence, a cell joins a fence    -3.123      chroma blend, 0.04 to 0.09 pF a net
when its outline touches it
====================================  ==========  ==========================================

The luma fence also stopped legalization (DPL-0036) on two rebuffer cells
that the repair left across the east core edge, outside the group. With the
outline rule in their place, the chroma fence took in cells of its
neighbours and its blend came out 3 ns slower, so the centre rule stays.

3 Clock tree
============

The tree builder pads the branches of the registers that no group gate
clocks (synchronizers, reset synchronizers, a few FIFO pointers) with delay
buffers up to the latest gated register, and with the chroma units in the
north-east corner it padded them to 4.46 ns. The stage now shortens each such
chain to the median arrival of its domain::

    cts: core_clk branch of 4 registers at 4.469 ns, domain median 3.198 ns, removing 12 of 31 delay buffers
    cts: axi_clk branch of 4 registers at 3.705 ns, domain median 2.634 ns, removing 10 of 32 delay buffers
    cts: insertion 4.094 ns, register spread 1.357 ns, slow setup -0.691/-10.100 hold 0.037/0.000, fast setup 1.879/0.000 hold -0.046/-0.046, slew 3 cap 48 fanout 0, 321 gates

The latest register is now on a gated branch, ``u_axi_reader.request_storage``
in the north-west corner at 4.09 ns, and the chroma units arrive at 3.64 ns.
The median of the core registers is 3.2 ns, so no trimming of padding can
reach 3.0 ns. Two builder settings were tried on the placement of route run
1 and dropped: ``-delay_buffer_derate 0`` changed nothing (3.58 ns), and
``-no_insertion_delay`` gave 4.87 ns with a spread of 3.46 ns. The fix is a
trunk of the project's own from the unit gates, still to be built.

4 Global route
==============

The route has no overflow with the same layer adjustments as route run 1,
and the repair leaves half the miss of route run 1::

    groute: overflow 0 after the first route, wire length 7569612 um
    groute: before repair, slow setup -3.010/-353.205 hold -0.253/-13.050, fast setup 2.347/0.000 hold -0.263/-28.409
    groute: after repair, slow setup -1.243/-45.728 hold 0.072/0.000, fast setup 2.231/0.000 hold -0.277/-2.381

The table compares the worst paths by cause with route run 1, after repair.

======================================  ===========  ===========  ==========================================
Path                                    Run 1 (ns)   Run 2 (ns)   Note
======================================  ===========  ===========  ==========================================
``chroma_align`` to ``chroma_interp``   -2.53        met          inside the fence
``luma_align`` to ``luma_interp``       met          -1.25        ``luma_interp`` now south of luma row B
``addr_map`` to the luma tag lookup     n/r          -1.10        ``word_a`` to ``s1_tag``
gather flop ``_82114_`` to fill words   -1.74 (1)    -0.05        its branch no longer padded
======================================  ===========  ===========  ==========================================

(1) At the final stage of route run 1; n/r is not recorded.

With the chroma units in the east channel, the placer moved ``luma_interp``
out of it, south of luma row B, and the aligned samples now take the detour
round the macro row that the chroma blend took in route run 1. The
architecture puts ``luma_interp`` in the luma channel beside ``luma_align``
and the chroma units in the chroma channel, which would need wider channels
than the floorplan has. That floorplan change is the next fix.

5 Detailed route
================

The first detailed route ended its routing clean after 25 minutes and then
stopped in the first antenna round: ``repair_antennas`` put a diode in the
chroma fence, where a cell of no group may not stand, and its legalization
failed (DPL-0036) before the database was written. The stage now removes the
fences before the first antenna round, since every cell is routed by then,
and the second run gave::

    droute: antenna round 1 leaves 1 nets
    droute: antenna round 2 leaves 0 nets
    droute: 0 DRC violations, 0 antenna nets, 0 unrouted nets

The router's wire length is 5.96 m (Metal2 1.35, Metal3 2.18, Metal4 1.15,
Metal5 1.29 m, nothing on Metal1 or above Metal5), with 609,601 vias. The
antenna repair at global route now has a margin of 20% against 10% before,
and the net that route run 1 left at an SRAM input is clean.

6 Final database
================

The final stage extracts the routed layout with the nominal OpenRCX rules::

    final: insertion 3.638 ns, slow setup -2.022/-273.451 hold -0.086/-0.531, fast setup 2.319/0.000 hold -0.072/-2.369, slew 120 cap 111 fanout 18

The table compares the final stage of both runs.

=================================  ==============  ==============
Figure (final stage)               Route run 1     Route run 2
=================================  ==============  ==============
Worst setup, slow (ns)             -3.456          -2.022
Total negative setup, slow (ns)    -222.7          -273.5
Worst hold, fast (ns)              -0.368          -0.072
Insertion delay, slow (ns)         3.372           3.638
Slew and capacitance misses        214 and 147     120 and 111
Antenna nets after routing         1               0
=================================  ==============  ==============

The worst paths by cause are listed below.

=================================================  ==========  ==========================================
Path                                               Worst (ns)  Note
=================================================  ==========  ==========================================
chroma miss queue ``head`` to ``u_bank_chroma1``   -2.02       bank write address, north-east
``_82114_`` to fill FIFO words                     -1.13       slew of its fanout buffers after routing
``luma_align`` to ``luma_interp``                  -1.45       detour round luma row B
fill FIFO word to chroma ``error_flag``            -0.72       north-west to north-east
=================================================  ==========  ==========================================

As in route run 1, setup repair at global route does not hold through
detailed routing, and the slew and capacitance misses grow there. The ECO
stage (``make eco``) is written for this, but its trial on the database of
route run 1 was stopped during its incremental route, so it is not yet part
of the chain to the final database. Its repair estimate on that database
took slew misses from 333 to 99, capacitance from 205 to 94 and fast hold
from -0.32 to +0.03 ns.

7 Next fixes
============

- Floorplan: the chroma and luma channels wide enough to hold the
  interpolators beside their aligners, as the architecture places them.
- Clock: a trunk of the project's own from the unit gates.
- ECO: ``make eco`` run to the end and chained to the final stage.
