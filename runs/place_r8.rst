=====================================================
Placement run 8: channels sized from unit area
=====================================================

1 Run
=====

The floorplan stage on the synthesis of commit aa89ef0 with two changes. The
outline is held as the fixed figures of RTL freeze, and the chroma and luma
channels are sized from the area of the aligner and interpolator that each
holds (specification, section 7.4). The placement ran without fences, to see
where the placer puts the units on its own. The run was made in a scratch
build folder with ``flow/place.tcl`` less its fence calls.

2 Result
========

The stage reports gave these lines::

    floorplan: channel chroma   ^u_chroma_(align|interp)\.        77410     112244     191897    0.585   154.98
    floorplan: channel luma     ^u_luma_(align|interp)\.         168890     244890     412700    0.593   287.28
    place: worst setup slack -0.084 ns at the slow corner

The worst path runs from the ``addr_map`` command word to a chroma lookup tag
register, a deep logic path with short wires. The table below gives where the
registers of the channel units landed (cell centres, counted on the placed
database).

=======================  ===============================================================
Unit                     Registers by area of the core
=======================  ===============================================================
``luma_align``           373 in the luma channel, 22 on a macro row, 20 south of row B
``luma_interp``          845 in the east side channel, 44 south of row B
``chroma_align``         175 in the chroma channel, 78 in the luma channel, 18 elsewhere
``chroma_interp``        179 in the luma channel, 69 south of row B
``axi_reader``           1,211 in the chroma channel, 464 in the west side channel
=======================  ===============================================================

The floorplan check failed on both channels, with 28.6% of the luma units'
registers and 33.7% of the chroma units' registers inside, against 90%.

3 Cause and fix
===============

The fill FIFO storage of ``axi_reader`` writes every bank, so the placer
pulls it to the middle of the cluster, into the chroma channel. That leaves
no room for the chroma units, and ``luma_interp`` follows its outputs east.
Each channel is therefore made a fence for its two units during global
placement (placement run 9, in route run 3).

==============================  ==============  ==============
Figure                          Route run 2     Run 8
==============================  ==============  ==============
Chroma channel                  120 um          154.98 um
Luma channel                    200 um          287.28 um
Fences                          chroma, east    none
                                side channel
Worst setup slack, placed       -0.244 ns       -0.084 ns
==============================  ==============  ==============

The same run on the synthesis of commit 5e32c19, which adds the fill write
stage, gave -1.016 ns, on a list parameter to chroma lookup tag path. The
placement of that deep path varies by about 1 ns between runs of nearly equal
netlists, so the slack of a placement alone decides little here.
