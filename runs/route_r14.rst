============
Route run 14
============

1 Run
=====

Route run 14 is ``make signoff`` in a fresh clone of commit 9630335, the
three-slot reference cache on the outline of 541 rows of 5722 sites, with
an empty build folder, ``SIGNOFF_RECORD=1`` and
``HANDOFF_RUN="route run 14"``. It stopped at the tree stage, which refused
the tree, so no layout of this RTL exists and no sign-off was run on it.
The picture ``route_r14.png`` shows the refused tree's placement.

2 Synthesis and placement
=========================

Synthesis at 4 columns gave the figures below against commit bce8944 (the
RTL and flow of route run 13), both from ``make synth``.

=================================  ===============  ===============
Figure                             Commit bce8944   Commit 9630335
=================================  ===============  ===============
Cells less buffers                 54,152           56,755
Flip-flops                         13,746           14,282
Standard-cell area                 1,184,944 um2    1,220,456 um2
=================================  ===============  ===============

At 1.47 times its standard cells (1,220,554 um2 in the floorplan stage)
this RTL would plan 53.89% on the outline of 538 rows of 5691 sites, over
the 53.5% of ``make check-floorplan``. The outline of 541 rows of 5722
sites plans 53.30%. The floorplan check passed on the placement of route
run 14 (placed utilization 48.25%, 14,282 scan flops in 12 chains of 1,190
to 1,191), and so did ``signoff run --early`` on it (4 checks passed). The
place stage ended at -0.491 ns of setup and the stitch stage at -0.563 ns,
both at the slow corner before the tree.

3 Tree stage
============

The tree stage printed::

    cts: 61 group gates over 750 um cloned into 264 more
    cts: trunk ref_cache       99 buffers, 32 taps
    cts: 0 leaf buffers of the latest registers sized up, latest core_clk register 3.030 to 3.030 ns
    cts: insertion 3.063 ns, register spread 1.678 ns, slow setup -0.605/-12.287 hold -0.037/-0.037, ...
    Error: cts.tcl, 1253 cts: insertion 3.063 ns over the ceiling of 2.77 ns for this stage

A build of commit bce8944 through the tree stage, from an empty folder,
gave 2.754 ns, as route run 13 did. The latest registers before the
delay cells (slow corner, late derate) are compared below, from the
``tree.odb`` of each build.

=====================================  ===============  ===============
Registers                              Commit bce8944   Commit 9630335
=====================================  ===============  ===============
``u_ref_cache.u_luma.stage_data``      2.799 ns         3.030 ns
``u_ref_cache.u_chroma.error_flag``    2.776 ns         2.900 ns
``u_ref_cache.u_chroma.stored_job``    none             2.847 ns
``u_ref_cache.u_chroma.u_lock_table``  2.805 ns         2.783 ns
``.way_table``
=====================================  ===============  ===============

The tree stage pads every unit trunk to the latest register of its clock,
so the 3.030 ns of ``stage_data`` set the whole tree. The path of
``stage_data[17]`` is as long in trunk buffers in both builds (eight), but
in route run 14 it shares the west-channel branch of ``ref_cache`` with
the taps of the new slot registers and has one more leaf level below its
group gate (``clock_leaf_37``), where route run 13's path had a branch of
its own up the west channel to its group gate (typical corner on placement
parasitics: 1.746 ns against 1.621 ns). The slot registers
(``stored_job`` and ``stored_lines``) take 54 group gates in ``ref_cache``
with their clones, spread over the west of the core.

The group gate of ``stage_data[17]`` (``clock_gate_clone_91``) stood at
(661, 1497) when the trunk was built and at (712, 1735) after the tree
stage's legalization, across luma row A, so its trunk tap was 755 um from
it. The tap it was given (465, 1235) holds twelve gates on one buffer with
2,257 um of wire from the tap.

4 Trials
========

Each trial is the tree stage alone on route run 14's stitched database
(4 threads), with one change to ``flow/cts.tcl`` in a scratch copy.

=========================================  ===================================
Change                                     Latest ``core_clk`` register before
                                           the delay cells
=========================================  ===================================
none (route run 14)                        3.030 ns
group gates legalized before the trunks    3.023 ns
as above, and at most one spacing of gate  3.416 ns (trunk of ``ref_cache``:
wire on each buffer at a tap               164 buffers)
group gates cloned within one spacing      2.889 ns, 2.847 ns after the leaf
(375 um) instead of two                    sizing; the stage printed 2.814 ns
                                           of insertion with 1,181 gates
a trunk net over the fanout limit moves    3.015 ns
its gates with the fewest registers
behind split buffers first
both of the two changes above              2.850 ns, 2.806 ns after the leaf
                                           sizing; the stage printed 2.802 ns
                                           of insertion
a clone group with registers north and     2.911 ns, 2.864 ns after the leaf
south of a macro row is split at the row   sizing; the stage printed 2.862 ns
(653 gates)                                of insertion, latest
                                           ``u_ref_cache.u_chroma.error_flag``
as above, with the split order by gate     2.862 ns of insertion
size
=========================================  ===================================

Neither of the first two changes brings the tree near the ceiling of
2.77 ns. The second adds a buffer for each group of gates at a tap, and the
trunk then splits the excess of its nets over the fanout limit behind
further buffers. The third keeps each clone's registers within one leaf
net, which removes the extra leaf level of ``stage_data`` (2.889 ns
against 3.030 ns before the delay cells), but it doubles the clock gates
(1,181 against 601) and leaves the tree 44 ps over the ceiling. The latest
registers of that trial lie in the west of the core:

========================================  ================================
Registers                                 Latest before the delay cells
========================================  ================================
``u_ref_cache.u_chroma.u_lock_table``     2.889 ns
``.way_table``
``u_ref_cache.u_chroma.u_lookup.lru``     2.861 ns
``u_list_builder.u_stores``               2.847 ns
``.store_luma_base64``
``u_ref_cache.u_chroma.error_flag``       2.818 ns
========================================  ================================

The chroma way table has 108 flops under one group gate with three slots
(72 with two), and its tree has one more level and a fanout split buffer
at (122, 1190). The plane-base registers of ``list_builder`` now also feed
the request stages of both engines. With both changes the latest registers
are those plane bases (2.850 ns, ``store_luma_base64[152]`` at (248, 491)):
the clones within one spacing give ``list_builder`` so many gates that its
trunk nets split twice over the fanout limit ahead of them. No change was
taken into the flow.

The split at a macro row keeps the gate count near the tree stage's (653
against 601) and removes the ``stage_data`` leaf level, and the latest
register is then a chroma error flag in the north-west at (324, 1724). Its
trunk path runs up the central gap and west along the chroma channel, ten
trunk buffers, where the build of commit bce8944 reached the same registers
up the west channel with eight.

The later stages were run on the tree of the third trial (2.814 ns), in a
scratch folder, to see the timing of the three-slot RTL after routing. The
global-route stage printed::

    groute: overflow 0 after the first route, wire length 8382074 um
    groute: before repair, slow setup -5.201/-1607.592 hold -0.224/-0.257, fast setup 2.553/0.000 hold -0.121/-0.388
    groute: after repair, slow setup -0.530/-2.950 hold 0.130/0.000, fast setup 2.553/0.000 hold 0.036/0.000

The build of commit bce8944 printed ``before repair, slow setup
-8.382/-2140.533`` at the same stage.

5 Open
======

- The tree of the three-slot RTL is over the tree stage's ceiling, so this
  RTL has no layout. The latest registers are those of the ``ref_cache``
  trunk in the west of the core (sections 3 and 4): the leaf level of the
  spread ``stage_data`` clones, the deeper trees of the larger way tables
  and the plane-base registers that now feed the cache. Any fix is judged
  at the tree stage first.
- The trials ran on route run 14's stitched database; their scratch
  copies of ``flow/cts.tcl`` are not in the repository, and their changes
  are given in section 4.
