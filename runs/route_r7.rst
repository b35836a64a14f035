===========
Route run 7
===========

1 Run
=====

Route run 7 is the whole flow from a clean clone of the repository, run by
``make signoff`` with 4 threads a session and 12 in detailed routing. It
reuses the rebuild of *Route run 5*, section 5, up to the clock tree: that
rebuild ran synthesis, floorplan, scan, power grid, placement, stitching
and the clock tree in the same clone with an empty build folder on commit
4003886, and the inputs of those stages have the same content at every
later commit, so ``make`` did not run them again. Global routing and every
later stage ran again:

- on commit 942f465, which limits the unbuffered wire in the global-route
  and detour repairs to 500 um, from global routing to the final database;
- on commit e85bf9b, which adds the resize stage below, from the resize
  stage on. The ECO stage's database of the first pass was kept, since the
  ECO stage did not change.

The clone moved from commit 942f465 to 952e12a while detailed routing ran.
That commit changes only the pending list, which no flow stage reads.

2 Global route with a wire-length limit
=======================================

The rebuild of route run 5 ended at -1.241 ns on two ``nor4_2`` gates of
the luma ``error_flag`` decode, each on about 550 um of unbuffered wire.
With ``-max_wire_length 500`` on the global-route and detour repairs, the
repair found 1,701 long wires and inserted 3,022 buffers in 1,876 nets
before its setup repair, and 673 more in its second pass::

    [INFO RSZ-0037] Found 1701 long wires.
    [INFO RSZ-0038] Inserted 3022 buffers in 1876 nets.
    groute: after repair, slow setup -0.201/-0.411 hold 0.097/0.000, fast setup 2.579/0.000 hold 0.017/0.000
    groute: overflow 0, wire length 7890004 um, antenna nets 0, slow setup -0.288/-0.803 hold 0.081/0.000, fast setup 2.547/0.000 hold 0.005/0.000, slew 0 cap 0 fanout 1
    detour: after 0 rounds, antenna nets 0, slow setup -0.288/-0.803 hold 0.081/0.000, fast setup 2.563/0.000 hold 0.005/0.000, slew 0 cap 0 fanout 1
    droute: 0 DRC violations, 0 antenna nets, 0 unrouted nets

The resizer warns that a limit under 1,471 um adds wire delay
(RSZ-0065). On this design the limit is set by the weak gates that the
repair otherwise leaves on long wires, not by the wire's own delay.

3 ECO stage
===========

::

    eco: before, slow setup -0.294/-0.488 hold 0.089/0.000, fast setup 2.653/0.000 hold -0.006/-0.007, slew 0 cap 5 fanout 1
    eco: repaired, slow setup 0.142/0.000 hold 0.100/0.000, fast setup 2.653/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0
    eco: 173 cells added, 30 resized or moved, 371 nets to route again
    eco: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: after, slow setup -0.241/-0.432 hold 0.105/0.000, fast setup 2.653/0.000 hold 0.030/0.000, slew 0 cap 0 fanout 0
    eco: second, slow setup -0.241/-0.432 hold 0.105/0.000, fast setup 2.653/0.000 hold 0.030/0.000, slew 0 cap 0 fanout 0

The repair's estimate for the nets that it changed read +0.142 ns; the
extraction of their routes read -0.241 ns on three endpoints, the enables
of the chroma tag RAM::

    u_ref_cache.u_tag_chroma.u_macro/A_MEN   9.40   9.64  -0.24 (VIOLATED)
    u_ref_cache.u_tag_chroma.u_macro/A_WEN   9.44   9.63  -0.19 (VIOLATED)

    3     0.10    0.10    0.20    7.94 ^ rebuffer16259/X (sg13g2_buf_8)
    1     0.08    1.21    0.97    8.91 v _79386_/Y (sg13g2_nand3_1)
    3     0.13    0.15    0.50    9.40 v wire8880/X (sg13g2_buf_8)

A ``nand3_1`` drives 0.08 pF of routed wire with 1.21 ns of slew. The first
pass of ``make signoff`` was stopped in the hand-off views after its final
stage had read the same -0.241 ns.

4 Resize stage
==============

The new stage (``flow/resize.tcl``, ``make resize``) reads the ECO stage's
database and extraction, resizes cells only (and adds hold buffers where
hold needs them), routes the nets of the cells that changed, and extracts
again::

    resize: before, slow setup -0.241/-0.432 hold 0.105/0.000, fast setup 2.630/0.000 hold 0.030/0.000, slew 0 cap 0 fanout 0
    [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    resize: repaired, slow setup 0.035/0.000 hold 0.105/0.000, fast setup 2.630/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0
    resize: 10 cells added, resized or moved, 20 nets to route again
    resize: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    resize: after, slow setup 0.031/0.000 hold 0.105/0.000, fast setup 2.630/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0

The sizing reached +0.035 ns on the extraction against its 0.10 ns margin
(RSZ-0062), and the reroute of 20 nets moved it by 4 ps.

The final stage reads the same figures on its own extraction, at every
corner and in both modes::

    final: func, insertion 2.951 ns, slow setup 0.031/0.000 hold 0.105/0.000, fast setup 2.630/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0
    final: shift, insertion 2.951 ns, slow setup 18.033/0.000 hold 0.105/0.000, fast setup 18.521/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 0

Its worst paths now lie at +0.03 to +0.04 ns in several units: the chroma
tag RAM's enable, the chroma request's stride, a chroma bank input, the
address map's chroma job and the luma lookup.

=================================  ==================  ==================
Figure (final stage)               Rebuild of run 5    Route run 7
=================================  ==================  ==================
Worst setup, slow, func (ns)       -1.241              +0.031
Total negative setup, slow (ns)    -276.115            0.000
Worst setup, slow, shift (ns)      n/r                 +18.033
Worst hold, fast (ns)              +0.036              +0.041
Insertion delay, slow (ns)         2.922               2.951
Slew and capacitance misses        0                   0
Global route, slow setup (ns)      -1.030              -0.288
=================================  ==================  ==================

5 What is left
==============

The setup slack of this run is thin (+0.031 ns at the flow's own
extraction). The wire-length limit adds about 3,700 buffers, and the cell
area rose from 1.787 to 1.851 mm2 (3.6%) before the resize stage, which
raises the utilization further above 53%.
