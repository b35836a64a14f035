===========================
Ardara-MC integration notes
===========================

1 Block
=======

Ardara-MC is handed to the chip as one hard block, ``ardara_mc``, in IHP
SG13G2. It takes commands from the syntax decoder on the west edge, reads
reference pictures as an AXI4 read-only master on the north edge and sends
predicted macroblocks to reconstruction on the east edge. Test and the core
clock enter on the south edge. The die is 2807.04 x 2105.46 um (5.910 mm2,
4:3), and the core starts 30.24 um inside every edge. Coordinates in these
notes are on the die, with the origin at its south-west corner. The behaviour
at the ports is specified in the *Ardara-MC interface datasheet*, and the
structure and floorplan in the *Ardara-MC block specification*.

Measured figures are given with the run that produced them. They are from
route run 17, ``make signoff`` in a fresh clone of commit 5f7d8f4 on the RTL
of commit 8caf653, and from its sign-off run 17 on the same build (*Route run
17*). The build folder of route run 17 took every stage up to the ECO stage
by content hash from route runs 15 and 16, whose stage inputs are the same,
and the run built the resize stage and every later step. The testbench
figures are from sign-off run 17. A release run on the same build
(``signoff run --release``) printed SIGNOFF PASS and gives the same figures
in every check that these notes cite. Release 3.0 (commit 331ef6e) is
route run 18, the same flow built from an empty folder, and every stage of
it, the GDS included, is identical to route run 17 by canonical dump
(*Release 3.0: route run 18*), so these figures are those of release 3.0.
The block is not signed off, because the project's checks ``make
clock-gates`` and ``make hit-latency`` fail on it and stand as listed
misses. Route run 17 lies on the current
outline of 541 rows of 5722 sites. Release 2.0 (route run 13) lies on an
earlier outline of 538 rows of 5691 sites (die 2792.16 x 2094.12 um), and
release 1.1, the release before it, on the RTL-freeze outline (die 2686.56 x
2014.74 um). None of their pin positions or taps is valid for this outline.
The pins and taps in sections 2 and 9 are read from the final layout of
route run 17, and they are those that the floorplan and power-grid stages of
route run 14 placed on the same outline.

2 Pins
======

The signal pins are listed below by edge, as the final layout of route run 17
holds them on the current outline (*Ardara-MC block specification*, section
7.6). A position is the range of pin centres along the edge.

======  ====================================================  =====  ======  ===================
Edge    Pins                                                  Count  Layer   Position (um)
======  ====================================================  =====  ======  ===================
West    ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``      66     Metal3  y 926.52 to 1008.42
North   AXI read port, ``axi_clk``, ``axi_rst_n``             126    Metal2  x 367.68 to 547.68
East    ``pred_valid``, ``pred_ready``, ``pred_data[31:0]``,  36     Metal3  y 184.38 to 228.48
        ``pred_last``, ``pred_error``
South   ``scan_in[11:0]``, ``scan_out[11:0]``                 24     Metal2  x 855.84 to 888.96
South   ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``        4      Metal2  x 1403.04 to 1413.12
======  ====================================================  =====  ======  ===================

``clk`` is placed at x = 1403.52 um, at the middle of the south edge beside
the unit clock gates, and ``axi_clk`` at x = 459.84 um. The supply pins are
described in section 9.

3 Ports and timing budgets
==========================

The port budgets below are the delays outside the block that its constraints
allow, counted from the mean clock arrival at the block's registers. The
block's own share of each path is the period less the external delay and the
setup uncertainty. Inputs are assumed to be driven by an ``sg13g2_buf_4``.

======================  ======  ========  =======  =======  =====================  ======
Interface               Edge    Clock     Input    Output   Block share (in/out)   Load
======================  ======  ========  =======  =======  =====================  ======
Command                 west    clk       3.5 ns   3.5 ns   4.93 / 4.93 ns         10 fF
Prediction              east    clk       4.3 ns   4.3 ns   4.13 / 4.13 ns         20 fF
AXI                     north   axi_clk   3.4 ns   3.0 ns   3.89 / 4.29 ns         10 fF
Test, ``func``          south   either    25%      25%                             10 fF
Every port, ``shift``           either    10 ns    10 ns                           10 fF
======================  ======  ========  =======  =======  =====================  ======

The reset ports have no port budget. Their paths into the block are bounded
at 7.0 ns with ``set_max_delay``, and hold is not checked on them.
``cmd_ready`` is driven straight from a flop. ``pred_error`` is valid only with
``pred_last``.

The budgets hold only where the port registers are clocked near the mean
arrival. Sign-off allows them 0.5 ns from it. Route run 17 meets that bound
on both clocks at every corner in sign-off run 17. The worst ``core_clk``
port register, ``u_cmd_in.ready_q``, lies 0.356 ns before the mean at the
slow corner, 144 ps inside the bound, as listed below. The release run on
route run 17 gives the same figures.

==============================  ==========  ==========  ================================
Port-register skew, slow        core_clk    axi_clk     Run
==============================  ==========  ==========  ================================
Worst distance from the mean    0.356 ns    0.287 ns    sign-off run 17, ``clocks``
Port registers over 0.5 ns      0 of 299    0 of 107    sign-off run 17, ``clocks``
==============================  ==========  ==========  ================================

4 Clocks
========

The block has two clocks, listed below. They are asynchronous to each other in
``func``, and every transfer between them passes through synchronizers inside
the block, so the chip needs no phase relation between them in that mode.

=========  ============  ==============  ==========  ==================
Clock      Pin           Edge            Mode func   Mode shift
=========  ============  ==============  ==========  ==================
core_clk   ``clk``       south, middle   115 MHz     25 MHz, in phase
axi_clk    ``axi_clk``   north           133 MHz     25 MHz, in phase
=========  ============  ==============  ==========  ==================

The block gates both clocks internally, unit by unit, and needs no clock gating
from the chip. The AXI clock must run at 133 MHz for the full-load rate,
because the miss traffic is sized against its beat rate.

The chip's tree sees each clock pin as one sink with the insertion delays
below, at the registers with the 5% derate. The latest and earliest late
arrivals are from ``make clock-report``, and the mean, midway between the
early and late arrivals, is from the ``clocks`` check of sign-off on the same
database. Because the port budgets are counted from the mean arrival, the
chip tree must balance that mean against the registers of the blocks at the
other end of each interface. The core insertion delay must be at most 3.0 ns
at the slow corner, the same limit as the decoder's other blocks. Route run
17 meets it with 2.747 ns. Route run 12, on the outline of release 2.0, read
3.069 ns and missed it, because its resize stage sized none of its late
registers (*Route run 12*, section 4). The tree of route run 17 is listed
below.

=========  ======  ========  ========  ========  =============
Clock      Corner  Latest    Mean      Earliest  Run
=========  ======  ========  ========  ========  =============
core_clk   slow    2.747 ns  1.971 ns  1.100 ns  route run 17
core_clk   typ     1.762 ns  1.266 ns  0.689 ns  route run 17
core_clk   fast    1.216 ns  0.861 ns  0.457 ns  route run 17
axi_clk    slow    2.555 ns  1.801 ns  1.066 ns  route run 17
axi_clk    typ     1.643 ns  1.155 ns  0.692 ns  route run 17
axi_clk    fast    1.122 ns  0.785 ns  0.475 ns  route run 17
=========  ======  ========  ========  ========  =============

At the slow corner the latest ``core_clk`` register is ``write_weights[24]``
of ``list_builder``, and the latest ``axi_clk`` register is in the beat
gather of ``axi_reader``, ahead of the fill FIFO. The clock-pin slew at the
typical corner is at most 85 ps on ``axi_clk`` and 87 ps on ``core_clk`` in
the same run, against 150 ps, and the ``clocks`` check of sign-off run 17
found 87.2 ps at worst.

5 Resets
========

Each clock domain has its own active-low reset, listed below. Each is asserted
asynchronously and released inside the block by a two-flop synchronizer on its
own clock, so either may be released at any time relative to its clock.

=============  =======  ========================  ============================================
Reset          Domain   Minimum length            After release
=============  =======  ========================  ============================================
``rst_n``      core     8 cycles of ``clk`` and   ``cmd_ready`` low for up to 160 ``clk``
                        8 of ``axi_clk``          cycles while the tags are cleared
``axi_rst_n``  AXI      8 cycles of ``clk`` and   lost fills are requested again
                        8 of ``axi_clk``
=============  =======  ========================  ============================================

The minimum lengths hold for each reset alone and for both together, and both
clocks must run during them, because each domain learns of the other's reset
through its own synchronizers. Either reset may be asserted alone in
mid-traffic, with the outcome given in section 8 of the interface datasheet.

``axi_rst_n`` must be asserted together with the reset of the interconnect port
that serves the block, and that reset must drop every outstanding read of the
block. After an AXI reset alone the block requests its lost lines again, and a
beat of an old burst that arrived after the reset would be taken as data of a
repeated request.

In ``scan_mode`` the reset synchronizers are bypassed, so the tester drives
``rst_n`` and ``axi_rst_n`` straight to the flops.

6 AXI read port
===============

The block reads only. Its bursts follow the rules below, which the interconnect
port can rely on.

======================  ============================================================
Property                Value
======================  ============================================================
Burst type and size     INCR, 8 bytes a beat (``axi_arsize`` 3)
Luma line               8 beats, 64-byte aligned, ID 0
Chroma line             4 beats, 32-byte aligned, ID 1
4 KB boundary           never crossed, since bases and strides are multiples of 64
                        bytes
Outstanding bursts      at most 8
Read data order         in request order within an ID, the two IDs may interleave
Repeated lines          a cache line being filled is never requested again. The
                        same bytes read as a frame and a field line, or through two
                        stores with the same planes, can be in flight more than once
======================  ============================================================

The signals that the block would only tie to constants are not ports and are
set at the interconnect, as listed below.

=============  ============================================  ========================================
Signal         Suggested value                               Reason
=============  ============================================  ========================================
ARLOCK         0                                             the block makes no exclusive access
ARCACHE        4'b0011 (normal, non-cacheable, bufferable)   reference pictures are read-only to the
                                                             block, which caches them itself
ARPROT         the chip's policy for decoder data            the block holds no security state
ARQOS          the chip's policy, sized from the load below  prediction stalls the decoder when the
                                                             reads fall behind
AW, W and B    AWVALID and WVALID low, BREADY high           no write channel
=============  ============================================  ========================================

At full load the block reads about 396 beats a macroblock, which at 470 core
cycles a macroblock is 97 M beats or 0.78 GB a second, 73% of the port. These
bursts average 6.8 beats, so 14.2 M bursts a second are needed. The read
latency that the rate allows is measured, not derived, because the misses
of a window come together and the luma miss queue holds 8 lines: each
``axi_clk`` cycle of latency adds about 5 core cycles a macroblock.

==============================  ==============================  ====================================
Figure, ``workload`` run        Value                           Run
==============================  ==============================  ====================================
Core cycles a macroblock        389.1 (limit 470)               sign-off run 17, ``bench``
Bursts a macroblock             42.33 luma, 22.82 chroma        sign-off run 17, ``bench``
Read latency of the testbench   40 ``axi_clk`` cycles           testbench setting
==============================  ==============================  ====================================

On the RTL of commit 8caf653 the rate holds at a read latency of 40
``axi_clk`` cycles with ``axi_arready`` high, whether or not the read data of
the two IDs interleave. In RTL simulation (Verilator) of ``tb/ardara_tb.sv``
on that RTL, the ``window_load`` runs, full load with the misses in whole
windows (*Ardara-MC block specification*, section 9.3), take at most 431.8
core cycles a macroblock against 470, at 4 and at 6 columns, with the read
data burst by burst or interleaved. At a read latency of 48 ``axi_clk``
cycles (361 ns) they take at most 468.2 cycles a macroblock (6 columns; 462.8
at 4), and at 52 cycles 488.5. The rate is promised at a read latency of 40
``axi_clk`` cycles. Each further cycle adds about 5 core cycles a
macroblock, so at 48 cycles other streams of this load, with their misses
closer together than in the two ``window_load`` streams, can take more than
470. Route run 17, the latest layout, lays that RTL out and gets SIGNOFF
PASS from the ``signoff`` command; the block is not signed off, because
the project's checks ``make clock-gates`` and ``make hit-latency`` fail on
it as listed misses. The RTL of release 2.0 (route run 13), that of commit
721ad93, takes 493.3 to 499.2 cycles a macroblock in the same runs at 4
columns, over the limit.

The block keeps no coherence with other masters. A picture must be in memory
before the first command that refers to it. A frame store's memory may be
written again once every macroblock command sent before the store's frame-store
update has left the prediction port, because the update clears the cached lines
of that store only after those commands have finished their reads.

7 SRAM macros
=============

The block contains the 12 single-port SRAM macros of the PDK listed below, each
behind a wrapper.

====================================  ======  ========================================
Macro                                 Count   Instances
====================================  ======  ========================================
``RM_IHPSG13_1P_512x64_c2_bm_bist``   6       ``u_bank_luma0`` to ``u_bank_luma3``,
                                              ``u_bank_chroma0``, ``u_bank_chroma1``
``RM_IHPSG13_1P_256x32_c2_bm_bist``   4       ``u_tag_luma``, ``u_tag_chroma``,
                                              ``u_out0``, ``u_out1``
``RM_IHPSG13_1P_64x64_c2_bm_bist``    2       ``u_list0``, ``u_list1``
====================================  ======  ========================================

Each wrapper ties ``A_DLY`` to 1, the setting of the internal timing that the
PDK's SRAM datasheet recommends. The BIST inputs are tied to 0, so the macros
have no BIST access from the chip. ``A_MEN`` is driven only for an access. The
supply pins ``VDD!`` and ``VDDARRAY!`` are both connected to VDD and ``VSS!``
to VSS inside the block.

8 Test
======

The block has two constrained modes, listed below.

=========  ===========  =============  ==========================  ==================================
Mode       ``scan_en``  ``scan_mode``  Clocks                      Resets
=========  ===========  =============  ==========================  ==================================
``func``   0            0              115 and 133 MHz,            through the synchronizers
                                       asynchronous
``shift``  1            1              both 25 MHz, in phase       held high, synchronizers bypassed
=========  ===========  =============  ==========================  ==================================

Capture (``scan_mode`` 1 with ``scan_en`` 0) has no constraints of its own and
has not been timed. In ``shift`` the tester drives both clocks from one timing
set, holds both resets high and changes them only with the clocks stopped. The
test signals are listed below.

====================  ==================================================  ========================
Signal                Function                                            In functional operation
====================  ==================================================  ========================
``scan_en``           shift enable, also holds every clock gate open      0
``scan_mode``         test mode, bypasses the reset synchronizers         0
``scan_in[11:0]``     chain inputs                                        any
``scan_out[11:0]``    chain outputs                                       ignored
====================  ==================================================  ========================

The block has full scan in 12 chains, from ``scan_in[i]`` to ``scan_out[i]``.
The chains of route run 17, stitched in route run 15 from an empty build
folder on the current outline, hold 14,282 flops, as listed below
(*Ardara-MC block specification*, section 6.3).

========  ==================  ==================  ==============
Chains    Input domain        Output domain       Length (flops)
========  ==================  ==================  ==============
0 and 1   ``core_clk``        ``core_clk``        1,191
2 to 9    ``core_clk``        ``core_clk``        1,190
10        ``core_clk`` (811)  ``axi_clk`` (379)   1,190
11        ``axi_clk``         ``axi_clk``         1,190
========  ==================  ==================  ==============

Chain 10 passes from ``core_clk`` to ``axi_clk`` through the lockup latch
``scan_lockup_10`` inside the block. The chip must not join a chain to a chain
of another domain or block without a lockup latch. On route run 17 every chain
flushed in ``make scan-shift`` on the final netlist, and the ``slack`` check
of sign-off run 17 timed ``shift`` with +17.865 ns of setup slack at the slow
corner.

9 Power
=======

The block has one supply, VDD and VSS. Its grid uses Metal5 horizontal,
TopMetal1 vertical and TopMetal2 horizontal straps, and its signals use Metal1
to Metal5. In the abstract of route run 17 each supply pin has shapes on
Metal1, Metal5, TopMetal1 and TopMetal2, of which 29 are on TopMetal2 (27
straps across the die and a 10 um ring segment on the north and on the south
edge). The chip grid must connect to each rail at the six TopMetal2 taps
listed below, three on each ring segment, because the IR analysis feeds the
block there. The taps lie at one sixth, one half and five sixths of the die
width. Their positions are those that the power-grid stage of route run 19
wrote, with the VDD and VSS rings 5 um apart. In release 3.0 (route runs 17
and 18) the rings are 4 um apart, which breaks the kit's TopMetal2 rule
TM2.bR, and the VDD taps lie at y = 2098.22 um (north) and 7.24 um (south);
the VSS taps are the same in both.

======  ======  ==========  ================================
Rail    Edge    y (um)      x (um)
======  ======  ==========  ================================
VDD     north   2099.22     467.84, 1403.52, 2339.20
VDD     south   6.24        467.84, 1403.52, 2339.20
VSS     north   2084.22     467.84, 1403.52, 2339.20
VSS     south   21.24       467.84, 1403.52, 2339.20
======  ======  ==========  ================================

The block's share of the static IR-drop budget is the drop from its taps to
its cells, at most 2% on each rail at 1.25 times its full-load power, which is
1.6% at full load. The chip's own drop up to the taps adds to it and must be
budgeted at chip level. The measured drops are listed below. Macro power rests
on the PDK's Liberty models of the SRAMs, so these drops are estimates.

===================================================  =====================  ============================
Condition                                            Worst drop             Run
===================================================  =====================  ============================
1.25 times full load (66.96 mW), slow corner         VDD 0.64%, VSS 0.62%   route run 17 (``make
                                                                            ir-report``)
Full load (65.29 mW), typical corner                 VDD 0.28%, VSS 0.27%   sign-off run 17, ``ir``
===================================================  =====================  ============================

On route run 17 the worst VDD pin lies in the central gap between the bank
columns, just north of luma row B, at (1419.1, 1205.8) um, and the worst VSS
pin lies in the same gap beside luma row B, at (1379.8, 1163.8) um (``make
ir-report``). The run records hold a picture of the drop of both rails over
the die on route run 18, release 3.0, drawn by ``make ir-map``.

The power of the block from testbench activity is listed below, at the typical
corner (1.20 V, 25 C) on route run 17 (``make power-report``). The macro column
and the totals that include it are estimates on the SRAM Liberty models.

===========================  ========  ===============  ========  =====================================
Condition, testbench run     Block     Standard cells   Macros    Ratio against full load (limit)
===========================  ========  ===============  ========  =====================================
Full load, ``workload``      64.60 mW  55.25 mW         9.35 mW
Partial load 480i,           8.65 mW   8.50 mW          0.15 mW   block 13.4% (35%)
``partial``
Idle, ``idle``               1.29 mW   1.28 mW          0.003 mW  standard cells 2.3% (14%)
===========================  ========  ===============  ========  =====================================

The clock tree takes 24.66 mW of the full-load figure. The ``power`` check of
sign-off run 17 gives 65.29 mW for the same run and corner, and so does that
of the release run on route run 17.

The block has no power gating. Its idle power rests on the clock gates and on
deselecting every macro when it is not accessed.

10 Hand-off views
=================

The views are built from the final database by ``make handoff`` and are
written to ``build/ardara_mc/handoff/``, as listed below. The ``build`` folder
is not part of the checkout, so the views exist only after the target has run.

=========  ==============================================  ============================================
View       File                                            Content
=========  ==============================================  ============================================
GDS        ``ardara_mc.gds``                               layout with the cell and SRAM layouts of
                                                           the PDK
LEF        ``ardara_mc.lef``                               outline, pins, obstructions on Metal1 to
                                                           TopMetal2, supply pins
Liberty    ``ardara_mc_<corner>.lib`` (slow, typ, fast)    timing model of ``func`` at each corner
Liberty    ``ardara_mc_shift_<corner>.lib`` (slow, fast)   timing model of ``shift`` at each corner
SPEF       ``ardara_mc_<corner>.spef`` (slow, typ, fast)   parasitics, capacitance 1.12 times the
                                                           nominal rules at slow and 0.88 at fast
Netlist    ``ardara_mc.v``                                 final netlist with scan and the clock tree
SDC        ``ardara_mc_<mode>.sdc`` (func, shift)          constraints of both modes in plain SDC,
                                                           generated from the sign-off SDC (section 11)
=========  ==============================================  ============================================

The fast Liberty takes the standard cells at 1.32 V and -40 C and the SRAMs at
1.32 V and -55 C, the fast corner of the PDK's SRAM models. Each corner is
written in an OpenROAD session that loads that corner alone. A model written
with several corners loaded carries the slow clock-to-output delays into the
fast view, which would hide hold at the receiving registers. On route run 3
a fast view written with both corners loaded carried up to 4.75 ns against
1.97 ns flat (*Hand-off views of route run 3*, section 2). No such view was
written on route run 17. ``flow/views.tcl`` stops when the session has loaded
more than one corner.

The models are read as follows:

- The setup and hold values of the inputs already include the block's 5% early
  and late derates and no clock uncertainty.
- The delay arcs carry no derate. Each output has a late arc and an early arc
  (``min_delay_arc``).
- The chip times the model with 5% early and late derates on cell and net
  delays and adds its own clock uncertainty. The derates then apply to the
  delay arcs only.
- ``rst_n`` and ``axi_rst_n`` carry only a setup arc to their clock. These
  arcs are not checked against the flat analysis, and the chip treats both
  resets as asynchronous inputs.
- The hand-off SDCs name pins inside the block (section 11). They serve timing
  of the block's netlist with its SPEF, not of the model.

``make handoff-check`` reads every view back. OpenROAD reads the LEF and each
Liberty, times the model in a wrapper with the SDC's clocks, uncertainty,
derates and loads, and compares it with the flat analysis of the final database
at the same corner. The target fails on a difference over 10 ps, a fifth of
the 50 ps hold uncertainty, and on a missing view, pin, supply pin or
obstruction layer. ``make handoff-fault`` must then see the check fail on a
fast view with one clock-to-output arc scaled and on an abstract with one pin
removed. The model's worst figures over the ports of each clock on route run 17
are listed below (``make handoff-check``).

======  ========  ========  ========  ===============  ===============  =================
Corner  Clock     Setup     Hold      Clock to output  Clock to output  Largest offset
                                      max              min              against flat
======  ========  ========  ========  ===============  ===============  =================
slow    core_clk  2.553 ns  1.512 ns  4.300 ns         2.295 ns         -2.2 ps
slow    axi_clk   1.694 ns  1.348 ns  4.939 ns         2.224 ns         -2.9 ps
typ     core_clk  1.615 ns  0.981 ns  2.684 ns         1.468 ns         -1.8 ps
typ     axi_clk   1.067 ns  0.911 ns  3.101 ns         1.399 ns         -0.9 ps
fast    core_clk  1.116 ns  0.687 ns  1.774 ns         0.993 ns         -1.6 ps
fast    axi_clk   0.718 ns  0.650 ns  2.058 ns         0.928 ns         -0.8 ps
======  ========  ========  ========  ===============  ===============  =================

The check passed with no problem. The fault test failed on both damaged views
as it must, with 2 problems on the scaled fast view (``pred_valid`` off by
+333.0 ps) and 1 on the abstract without ``cmd_valid``. The largest offset is
2.9 ps, on the ``axi_clk`` clock-to-output at the slow corner. The GDS is
checked only for presence.

The chip shifts its scan chains through the block's ``scan_in`` and
``scan_out`` ports, and in ``func`` the case analysis on ``scan_en`` leaves
the chain inputs without an arc, so the ``func`` models cannot time a chain
that crosses the block boundary. Hold of the chip's scan wiring into
``scan_in`` is the risk at the fast corner, whatever the shift clock. The
views therefore include ``shift`` models at the slow and fast corners, written
by the same script with the shift SDC, again one corner in each OpenROAD
session. The shift session of a corner reads the SPEF that the functional
session of that corner wrote. The check compares them with the flat analysis
in ``shift`` as above. Their worst figures over the ports of each clock on
route run 17 are listed below (``make handoff-check``).

======  ========  ========  ========  ===============  ===============  =================
Corner  Clock     Setup     Hold      Clock to output  Clock to output  Largest offset
                                      max              min              against flat
======  ========  ========  ========  ===============  ===============  =================
slow    core_clk  3.492 ns  1.512 ns  4.300 ns         2.295 ns         -2.2 ps
slow    axi_clk   2.668 ns  1.348 ns  4.938 ns         2.224 ns         -2.9 ps
fast    core_clk  2.055 ns  0.687 ns  1.774 ns         0.993 ns         -1.6 ps
fast    axi_clk   1.692 ns  0.650 ns  2.058 ns         0.928 ns         -0.8 ps
======  ========  ========  ========  ===============  ===============  =================

The clock-to-output and hold figures are those of ``func`` within 1 ps,
because the same tree reaches the same port registers in both modes.

11 Hand-off constraints
=======================

The sign-off constraints in ``constraints/`` count every port budget from the
mean clock arrival at the block's registers, and they take that arrival from
procedures of the sign-off command, which a chip without that command cannot
run. ``make handoff`` therefore writes a plain copy of the SDC of each mode
with ``flow/handoff_sdc.tcl``. The script reads the sign-off SDC on the final
database with the slow and fast corners loaded, keeps the answer of each
procedure call, and writes the file again with every call replaced by its
answer and the procedures' ``source`` line removed. The clocks are set
propagated without the flow's switch, and every other line is copied
unchanged, so the copy cannot drift from its source. ``constraints/`` stays
the only place to edit. The header names the source file, the run (make
variable ``HANDOFF_RUN``, otherwise the commit of the checkout), the final
database and its SHA-256.

Each answer is a reference pin, for example
``-clock core_clk -reference_pin [get_pins {...}]``. The timer counts the
budgets of that clock from the clock arrival at that register, at whatever
corner it times. A plain number could serve only one corner, since the mean
arrival of ``core_clk`` on route run 17 is 1.971 ns at the slow corner and
0.861 ns at the fast corner. The pin is the register nearest the mean at both
corners together. The header also lists the mean and the pin's arrival at
each corner as numbers. The reference pins of route run 17 are listed below
(final database SHA-256 ``b5131ba4...662a689b``).

=========  ======  ============  ===========  ==============================================================
Clock      Corner  Mean arrival  Pin arrival  Reference pin
=========  ======  ============  ===========  ==============================================================
core_clk   slow    1.971 ns      1.970 ns     ``u_weight_pred.u_luma.strip_buffer[32]_reg/CLK``
core_clk   fast    0.861 ns      0.861 ns     same
axi_clk    slow    1.801 ns      1.793 ns     ``u_axi_reader.fill_storage[453]_reg/CLK``
axi_clk    fast    0.785 ns      0.791 ns     same
=========  ======  ============  ===========  ==============================================================

The copies are read with the block's netlist, the Liberty files of the
standard cells and SRAMs at one corner (those that ``flow/kit.tcl`` names)
and the SPEF view of that corner, as in the plain OpenSTA session below. The file sets its own clocks, case
analysis, loads, derates and exceptions.

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
   # and the 256x32 and 64x64 SRAMs
   read_verilog ardara_mc.v
   link_design ardara_mc
   read_spef ardara_mc_slow.spef
   read_sdc ardara_mc_func.sdc

The reference pins exist only in the netlist of the run that the header
names. A new layout needs new copies, which ``make handoff`` writes from its
final database.

``make handoff-check`` times the final database in each mode at the slow,
typical and fast corners twice, on the same SPEF view. OpenROAD reads the
sign-off SDC on the final database, as sign-off does, and a fresh OpenSTA
session (``sta``) reads the hand-off copy as shown above, with no sign-off
variable in its environment. That session reports that neither
``at_mean_arrival`` nor ``mean_clock_arrival`` nor their namespace exists
before or after the SDC is read, and the check also fails on a copy that
names a procedure, the sign-off path or a ``source`` command. Worst setup and
hold and the setup and hold slack at every port must agree within 10 ps, the
tolerance of the Liberty models, which is a fifth of the 50 ps hold
uncertainty. The two SDCs can differ within it, because sign-off chooses the
register nearest the mean at each corner in a session of its own, while the
copy keeps one pin for both corners. ``make handoff-fault`` must see the check
fail on a copy with the prediction output budget at 4.4 ns instead of 4.3 ns
and on a copy that sources the sign-off procedures and calls
``at_mean_arrival`` again. The results on route run 17 are listed below.

======  ======  ===================  ===================  ===============  ===============
Mode    Corner  Worst setup (ns),    Worst hold (ns),     Largest port     Largest port
                sign-off / hand-off  sign-off / hand-off  offset, setup    offset, hold
======  ======  ===================  ===================  ===============  ===============
func    slow    0.093 / 0.093        0.176 / 0.176        -8.6 ps          +7.8 ps
func    typ     1.857 / 1.852        0.122 / 0.122        -4.5 ps          -4.1 ps
func    fast    2.588 / 2.581        0.061 / 0.061        -6.7 ps          -6.1 ps
shift   slow    17.865 / 17.865      0.176 / 0.176        -8.6 ps          +7.8 ps
shift   typ     18.250 / 18.250      0.122 / 0.122        +4.5 ps          -4.1 ps
shift   fast    18.456 / 18.456      0.061 / 0.061        -6.7 ps          -6.1 ps
======  ======  ===================  ===================  ===============  ===============

The check passed with no problem. The largest port offset is 8.6 ps, in port
setup at the slow corner in both modes. At the typical and fast corners the
worst ``func`` setup path starts at a port (``axi_arready``) and moves with
it. Port slack is compared at the ports that reach a check, 229 for setup
and 227 for hold in ``func`` and 227 for both in ``shift``. The other ports
reach none with either SDC. The fault test failed as it must, with 105
problems on the copy with the changed budget (every prediction output off by
about -100 ps at the slow corner) and 4 on the copy that calls the
procedure, whose timing still agreed within 8.6 ps.
