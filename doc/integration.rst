===========================
Ardara-MC integration notes
===========================

1 Block
=======

Ardara-MC is handed to the chip as one hard block, ``ardara_mc``, in IHP
SG13G2. It takes commands from the syntax decoder on the west edge, reads
reference pictures as an AXI4 read-only master on the north edge and sends
predicted macroblocks to reconstruction on the east edge. Test and the core
clock enter on the south edge. The outline is a 4:3 rectangle, estimated at a
core of 2310 x 1730 um and fixed at RTL freeze. The behaviour at the ports is
specified in the *Ardara-MC interface datasheet*, and the structure and
floorplan in the *Ardara-MC block specification*.

2 Ports and timing budgets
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

Because the budgets are counted from the mean arrival at the registers, the
chip tree must deliver ``clk`` so that the block's registers are clocked in
step with the registers of the decoder blocks that it talks to. The block's
insertion delay from the ``clk`` pin is at most 3.0 ns at the slow corner, the
same limit as the decoder's other blocks. ``cmd_ready`` is driven straight from
a flop. ``pred_error`` is valid only with ``pred_last``.

3 Clocks
========

The block has two clocks, listed below. They are asynchronous to each other in
every mode, and every transfer between them passes through synchronizers inside
the block, so the chip needs no phase relation between them.

=========  ============  ==============  ==========  ===========  ==============================
Clock      Pin           Edge            Mode func   Mode shift   Insertion delay
=========  ============  ==============  ==========  ===========  ==============================
core_clk   ``clk``       south, middle   115 MHz     25 MHz       at most 3.0 ns, slow corner
axi_clk    ``axi_clk``   north           133 MHz     25 MHz       not limited
=========  ============  ==============  ==========  ===========  ==============================

The block gates both clocks internally, unit by unit, and needs no clock gating
from the chip. The AXI clock must run at 133 MHz for the full-load rate,
because the miss traffic is sized against its beat rate.

4 Resets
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

5 AXI read port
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
Repeated lines          a line being filled is never requested again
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
bursts average 6.8 beats, so 14.2 M bursts a second are needed, and with 8 in
flight the mean read latency must stay below about 560 ns (75 ``axi_clk``
cycles). These figures are derived, and the ``workload`` run with a raised AXI
latency will measure the rate that the block holds.

The block keeps no coherence with other masters. A picture must be in memory
before the first command that refers to it. A frame store's memory may be
written again once every macroblock command sent before the store's frame-store
update has left the prediction port, because the update clears the cached lines
of that store only after those commands have finished their reads.

6 SRAM macros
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

7 Scan
======

The block has full scan in 12 chains, from ``scan_in[i]`` to ``scan_out[i]``,
with the test signals listed below.

====================  ==================================================  ========================
Signal                Function                                            In functional operation
====================  ==================================================  ========================
``scan_en``           shift enable, also holds every clock gate open      0
``scan_mode``         test mode, bypasses the reset synchronizers         0
``scan_in[11:0]``     chain inputs                                        any
``scan_out[11:0]``    chain outputs                                       ignored
====================  ==================================================  ========================

Shift runs at 25 MHz on both clocks, driven in phase by the tester, with both
resets held high. Chains 0 to 9 shift in ``core_clk`` and chain 11 in
``axi_clk``. Chain 10 enters in ``core_clk`` and leaves in ``axi_clk``, through
a lockup latch inside the block. The chip must not join a chain to a chain of
another domain or block without a lockup latch. The stitch stage of the flow
reports the domain and the length of each chain.

8 Power
=======

The block has one supply, VDD and VSS. Its grid uses Metal5 horizontal,
TopMetal1 vertical and TopMetal2 horizontal straps, and its signals use Metal1
to Metal5. The chip grid must connect to six TopMetal2 taps on each rail, three
on the north edge and three on the south, at one sixth, one half and five
sixths of the die width.

The block's static IR drop is at most 2% on each rail at 1.25 times its
full-load power, which is 1.6% at full load, counted from its taps. The chip's
own drop up to the taps adds to it and must be budgeted at chip level.

The power targets are listed below with the runs that will give them. Macro
power rests on the PDK's Liberty models of the SRAMs, so figures that include
the macros are estimates.

====================================  ==========================================  ========================
Condition                             Target                                      Measured from
====================================  ==========================================  ========================
Full load, 1080i bi-predicted 8x8     reference for the others                    ``workload`` activity
Idle, no commands and AXI quiet       standard cells at most 14% of full load     ``idle`` activity
Partial load, 480i                    block at most 35% of full load              ``partial`` activity
====================================  ==========================================  ========================

The block has no power gating. Its idle power rests on the clock gates and on
deselecting every macro when it is not accessed.

9 Hand-off views
================

The views listed below are to be built by a ``make handoff`` target from the
final database of the flow (``build/ardara_mc/final/final.odb``). The flow
ends at placement today, so neither that target nor these views exist yet. The
``build`` folder is not part of the checkout, so the views will exist only
after the target has run.

=========  ==================================================  ============================================
View       Path                                                Content
=========  ==================================================  ============================================
GDS        ``build/ardara_mc/handoff/ardara_mc.gds``           layout with the SRAM layouts of the PDK
LEF        ``build/ardara_mc/handoff/ardara_mc.lef``           outline, pins, obstructions and supply taps
Liberty    ``build/ardara_mc/handoff/ardara_mc_<corner>.lib``  timing model at ``slow_1p08V_125C``,
                                                               ``typ_1p20V_25C`` and ``fast_1p32V_m55C``
Netlist    ``build/ardara_mc/handoff/ardara_mc.v``             final netlist with scan and the clock tree
SPEF       ``build/ardara_mc/handoff/ardara_mc.spef``          extracted parasitics of the routed block
SDC        ``build/ardara_mc/handoff/ardara_mc_<mode>.sdc``    constraints of ``func`` and ``shift``
=========  ==================================================  ============================================

No view has been built yet, and no figure in these notes has been measured.
