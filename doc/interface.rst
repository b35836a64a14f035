=============================
Ardara-MC interface datasheet
=============================

1 Overview
==========

Ardara-MC takes decoded inter-macroblock commands and in-band configuration
packets on a 64-bit stream, reads reference samples over a 64-bit AXI4 read
port and returns one predicted macroblock of 96 words on a 32-bit stream for
each macroblock command. The block has no register interface. Its state (frame
stores, slice parameters, reference lists and weights) is set only by packets
on the command stream. This document gives what is visible at the ports, with
enough detail to verify the block from it.

2 Ports
=======

The ports are listed below by interface. Every port is synchronous to the clock
given in its row, and every valid/ready pair follows the AXI4-Stream handshake
rules (a transfer happens on a rising edge with valid and ready both high, and
valid is never withdrawn before its transfer). Every output is driven from
flops or tied to a constant, with no combinational path from an input.

========================  =====  ==========  ======  ==========================================
Port                      Dir    Clock       Edge    Function
========================  =====  ==========  ======  ==========================================
``clk``                   in     core_clk    south   core clock, 115 MHz
``rst_n``                 in     async       south   core reset, active low
``cmd_valid``             in     core_clk    west    command word valid
``cmd_ready``             out    core_clk    west    command word accepted
``cmd_data[63:0]``        in     core_clk    west    command word
``axi_clk``               in     axi_clk     north   AXI clock, 133 MHz, asynchronous to clk
``axi_rst_n``             in     async       north   AXI-side reset, active low
``axi_arid[3:0]``         out    axi_clk     north   0 for luma, 1 for chroma
``axi_araddr[31:0]``      out    axi_clk     north   line address
``axi_arlen[7:0]``        out    axi_clk     north   7 for luma, 3 for chroma
``axi_arsize[2:0]``       out    axi_clk     north   always 3 (8 bytes)
``axi_arburst[1:0]``      out    axi_clk     north   always 1 (INCR)
``axi_arvalid``           out    axi_clk     north   read address valid
``axi_arready``           in     axi_clk     north   read address accepted
``axi_rid[3:0]``          in     axi_clk     north   read data ID
``axi_rdata[63:0]``       in     axi_clk     north   read data beat
``axi_rresp[1:0]``        in     axi_clk     north   response, non-zero is an error
``axi_rlast``             in     axi_clk     north   last beat of a burst
``axi_rvalid``            in     axi_clk     north   read data valid
``axi_rready``            out    axi_clk     north   read data accepted
``pred_valid``            out    core_clk    east    prediction word valid
``pred_ready``            in     core_clk    east    prediction word accepted
``pred_data[31:0]``       out    core_clk    east    four predicted samples
``pred_last``             out    core_clk    east    last word of a macroblock
``pred_error``            out    core_clk    east    macroblock error, valid with pred_last
``scan_en``               in     static      south   scan shift enable
``scan_mode``             in     static      south   test mode, bypasses reset synchronizers
``scan_in[11:0]``         in     clk/axi     south   scan chain inputs
``scan_out[11:0]``        out    clk/axi     south   scan chain outputs
========================  =====  ==========  ======  ==========================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0. The
``clk`` and ``rst_n`` pins lie at the middle of the south edge, next to the
root of the core clock tree.

The block serves pictures of up to 128 macroblocks across and 122 down, a limit
set by the cache tags (*Ardara-MC block specification*, section 5.1).

3 Command stream
================

3.1 Packet framing
------------------

The stream carries packets. Each packet is a header word followed by a payload
of 0 to 63 words. The header fields common to every packet are given below.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
63:60      type        1 macroblock, 2 slice header, 3 reordering,
                       4 weight table, 5 frame-store update
59:54      length      number of payload words that follow
53:0       (by type)   see the packet's own table
=========  ==========  ==================================================

A packet of any other type is skipped by its length field and has no effect.
Reserved bits are written as 0 and ignored. Signed fields are two's complement.

3.2 Macroblock command (type 1)
-------------------------------

The header gives the macroblock address, and the payload holds two words for
each partition, so the length is twice the number of partitions (2 to 32).

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
7:0        mb_x        macroblock column, 0 to width_mbs - 1
15:8       mb_y        macroblock row in the current picture
=========  ==========  ==================================================

The first word of a partition (word A) gives its geometry and references.

=========  ============  ================================================
Bits       Field         Meaning
=========  ============  ================================================
1:0        x4            left edge in units of 4 luma samples, 0 to 3
3:2        y4            top edge in units of 4 luma rows, 0 to 3
5:4        width_code    0: 4, 1: 8, 2: 16 samples
7:6        height_code   0: 4, 1: 8, 2: 16 rows
8          pred_l0       predicted from list 0
9          pred_l1       predicted from list 1
20:16      ref_idx_l0    reference index into list 0
28:24      ref_idx_l1    reference index into list 1
=========  ============  ================================================

The second word (word B) gives the motion vectors in quarter luma samples.

=========  ============  ================================================
Bits       Field         Meaning
=========  ============  ================================================
15:0       mv_l0_x       list 0 horizontal, signed
31:16      mv_l0_y       list 0 vertical, signed, in rows of the picture
47:32      mv_l1_x       list 1 horizontal, signed
63:48      mv_l1_y       list 1 vertical, signed
=========  ============  ================================================

The reference index and vector of a list whose pred flag is 0 are ignored.
The partitions of one command must cover the 16x16 macroblock exactly once.
Samples that no partition covers are undefined in the output.

3.3 Slice header (type 2)
-------------------------

A slice header has a length of 3. It starts a new set of reference lists for
the slice that follows. The lists and parameters of the previous slice stay in
use for every macroblock command that came before it in the stream.

=====  =========  ============================  ================================
Word   Bits       Field                         Meaning
=====  =========  ============================  ================================
0      1:0        structure                     0 frame, 1 top field, 2 bottom field
0      2          b_slice                       0 P slice, 1 B slice
0      4:3        weighting                     0 default, 1 explicit, 2 implicit
0      12:8       active_l0_minus1              num_ref_idx_l0_active_minus1
0      20:16      active_l1_minus1              num_ref_idx_l1_active_minus1
0      26:24      luma_log2_denom               luma_log2_weight_denom
0      30:28      chroma_log2_denom             chroma_log2_weight_denom
0      35:32      log2_max_frame_num_minus4     as in the sequence parameter set
0      63:48      frame_num                     frame_num of the current picture
1      15:0       poc                           PicOrderCnt(CurrPic), signed
2      7:0        width_mbs                     picture width in macroblocks
2      15:8       height_mbs                    frame height in macroblocks
2      31:16      stride                        line stride in bytes, a multiple of 64
=====  =========  ============================  ================================

For a frame, ``poc`` is the smaller of its two field order counts. For a field
it is that field's order count. Implicit weighting is used only in B slices,
and a P slice with ``weighting`` 2 predicts as with default weighting.

A slice may refer to a store only if the store was updated after the last
change of stride. The first slice header after a core reset is not a change.

The stream must give ``log2_max_frame_num_minus4`` in its range of 0 to 12,
and every slice header with a length of 3. Other values, and other lengths,
have no defined outcome. After a core reset no slice header is in force, so
``width_mbs`` reads 0 and a macroblock command that comes before the first
slice header predicts 128 for every sample and sets ``pred_error``, as does
one in a slice before the first frame-store update, whose lists are empty.

3.4 Reordering (type 3)
-----------------------

Each payload word is one reference picture list modification command, applied
in stream order to its list, after the initial lists of the last slice header
have been built. Reordering packets follow the slice header and precede the
weight table, and both must come before the first macroblock command of
the slice. A reordering or weight-table packet after that command has no
defined outcome, because the lists of the slice are then in use. The commands of several reordering packets of one slice continue
from one another, so the predicted picture number and the insertion index
carry over from one packet to the next. A frame-store update between a slice
header and the slice's last reordering or weight-table packet has no defined
outcome.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
1:0        idc         modification_of_pic_nums_idc, 0 to 2
8          list        list modified
31:16      value       abs_diff_pic_num_minus1 (idc 0 and 1) or
                       long_term_pic_num (idc 2)
=========  ==========  ==================================================

3.5 Weight table (type 4)
-------------------------

Each payload word gives the explicit weights of one list entry. In explicit
mode the table gives every active entry of each list in use, after any
reordering. An entry given twice takes the later word. A table may take
several packets of one slice, whose entries add up. A weight table is sent
only in explicit mode, and only after the reordering packets of its slice.
Luma and chroma weights
are signed 9-bit values (-128 to 128) and offsets signed 8-bit values.

=========  ===============  =============================================
Bits       Field            Meaning
=========  ===============  =============================================
8:0        luma_weight      luma_weight_lX
16:9       luma_offset      luma_offset_lX
25:17      cb_weight        chroma_weight_lX for Cb
33:26      cb_offset        chroma_offset_lX for Cb
42:34      cr_weight        chroma_weight_lX for Cr
50:43      cr_offset        chroma_offset_lX for Cr
55:51      ref_idx          entry
56         list             list
=========  ===============  =============================================

3.6 Frame-store update (type 5)
-------------------------------

A frame-store update has a length of 3 and sets the state of one of the 16
frame stores. It takes effect only after every earlier macroblock command has
finished reading reference samples, and it invalidates every cached line of
that store. Later commands, those of the current slice among them, see the new
state. The reference lists of the current slice are not rebuilt. A list
entry that names an updated store reads the store's new planes, while its
parity, order count and long-term flag stay as they were when the list was
built.

=====  ======  ======================  ==========================================
Word   Bits    Field                   Meaning
=====  ======  ======================  ==========================================
0      3:0     store                   frame store, 0 to 15
0      5:4     marking                 0 unused, 1 short-term, 2 long-term
0      6       top_used                top field used for reference
0      7       bottom_used             bottom field used for reference
0      31:16   frame_num               FrameNum of the stored frame
0      47:32   long_term_frame_idx     LongTermFrameIdx, for long-term marking
1      15:0    top_poc                 TopFieldOrderCnt, signed
1      31:16   bottom_poc              BottomFieldOrderCnt, signed
2      31:0    luma_base               luma plane address, a multiple of 64
2      63:32   chroma_base             Cb/Cr plane address, a multiple of 64
=====  ======  ======================  ==========================================

A store with marking 0, or with neither field used, holds no reference.

4 Reference lists
=================

The list builder follows clause 8.2.4 of the H.264 standard (ITU-T H.264,
Advanced video coding for generic audiovisual services) for frame and field
pictures without MBAFF. The rules below settle the points that the packets
above leave to the block.

- A frame picture uses a store as a frame only if both of its fields are used
  for reference. A field picture uses each used field of a store.
- FrameNumWrap is FrameNum - MaxFrameNum when FrameNum is greater than the
  current frame_num, and FrameNum otherwise.
- For a field picture, the order count of a store is the smaller order count
  of its fields that are used for reference. In a B field, stores with an
  order count less than or equal to the current ``poc`` come first in list 0
  (descending), the others follow (ascending), and list 1 is the reverse.
  In a B frame the comparison is strict.
- Fields are taken from the ordered stores alternately, starting with the
  parity of the current field, and the rest of one parity is appended when the
  other runs out (clause 8.2.4.2.5). Short-term fields come before long-term
  fields.
- When list 1 has more than one entry and equals list 0 before truncation, its
  first two entries are swapped.
- Lists are truncated to ``active_lX_minus1 + 1`` entries. Entries past the
  end of a shorter list hold no picture.
- A modification command that names no stored picture inserts an entry with
  no picture.
- The order of two stores with equal sort keys (order count, FrameNumWrap or
  LongTermFrameIdx) is not specified, and streams must avoid such ties.

5 Prediction
============

5.1 Samples
-----------

Luma prediction follows clause 8.4.2.2.1 (six-tap filter, quarter samples) and
chroma prediction clause 8.4.2.2.2 (bilinear, eighth samples), with reference
sample coordinates clamped to the reference picture. A field reference of
parity p reads frame lines 2y + p of its store. The vertical chroma vector of a
field reference of the opposite parity is offset as in table 8-9 of the
standard (current top field and bottom reference: -2; current bottom field and
top reference: +2, in eighth chroma samples).

Weighted prediction follows clause 8.4.2.3. Default weighting averages two
predictions with rounding. Explicit weighting uses the weight table of
section 3.5 with the slice's denominators. Implicit weighting derives the
weights from the order counts of the current picture and the two references
(clause 8.4.2.3.1), with 32 and 32 where either reference is long-term, where
both have the same order count, or where the derived weight is out of range.

5.2 Errors
----------

A partition predicts 128 in every luma and chroma sample, and sets
``pred_error`` on its macroblock, when any of the following holds.

- A reference index of a list that the partition predicts from is greater
  than ``active_lX_minus1``.
- A list entry in use holds no picture.
- Neither ``pred_l0`` nor ``pred_l1`` is set, or ``pred_l1`` is set in a P slice.

An AXI response other than OKAY still fills the line, and every macroblock
for which the block reads that line is flagged with ``pred_error``. The lines
read for a partition cover its whole window (W + 5 by H + 5 luma samples and
W/2 + 1 by H/2 + 1 chroma pairs, whatever the fractional position). The block
reads only the lines that hold samples of a window after clamping, and only
those flag the macroblock.

5.3 Output order
----------------

Each macroblock command produces exactly 96 words, in command order. Each word
holds four samples, the leftmost in bits 7:0.

==========  =======================  ==================================
Words       Contents                 Word order
==========  =======================  ==================================
0 to 63     luma, 16 x 16            row 0 words 0 to 3, then row 1, ...
64 to 79    Cb, 8 x 8                two words a row
80 to 95    Cr, 8 x 8                two words a row
==========  =======================  ==================================

``pred_last`` is set on word 95, and ``pred_error`` is valid on that word.

6 Reference memory
==================

Each frame store has a luma plane and an interleaved Cb/Cr plane (Cb at even
byte addresses). The byte of luma sample (x, frame line y) is at
``luma_base + y * stride + x``, and the Cb and Cr samples of chroma position
(x, frame line y) are at ``chroma_base + y * stride + 2x`` and the next byte.
Plane bases and the stride are multiples of 64 bytes, so no burst crosses a
4 KB boundary.

A luma line is 64 bytes, read as one INCR burst of eight 8-byte beats with ID
0. A chroma line is 32 bytes, read as one burst of four beats with ID 1. At
most 8 bursts are outstanding. Read data of the two IDs may interleave, and
the data of one ID must return in request order. The block never requests a
cache line that is already being filled. A cache line belongs to one frame
store and one picture structure, so the same bytes read as a frame line and as
a field line, or through two stores with the same planes, can be requested
while an earlier burst for them is outstanding.

7 Ordering where requests meet
==============================

The outcome wherever two requests can meet on one address or resource is
given below.

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
Lookup of a line whose fill is in flight       waits for the fill and reads the filled data
Two misses on one cache line                   one burst, the second lookup waits for its fill
Frame-store update behind in-flight commands   waits until their reads end, then invalidates the store
Slice header behind commands of the old slice  old commands keep the old lists and parameters
Two list entries naming one picture            both read the same cached lines
AXI error on a line in use by two macroblocks  both are flagged
Output stalled by ``pred_ready``               the block stops accepting commands once its
                                               buffers are full, and loses nothing
Core reset during a burst                      see section 8, the burst is drained and discarded
AXI reset during a burst                       see section 8, lost lines are requested again
=============================================  ==================================================

The order in which luma and chroma lines are requested, and the order of bursts
of the two IDs, is free.

8 Resets
========

Each domain has an active-low reset with asynchronous assertion. Each is
released in its own domain by a two-flop synchronizer. In ``scan_mode`` the
synchronizers are bypassed.

The minimum length of either reset, alone or together, is 8 cycles of
``clk`` and 8 cycles of ``axi_clk``. The limit covers the reset synchronizers
and the synchronizers that tell each domain that the other is in reset.

===================  =========================================================================
Reset                Outcome
===================  =========================================================================
``rst_n`` alone      The core side is cleared: frame stores, lists, slice parameters, tags and
                     every command and macroblock in progress. ``cmd_ready`` and
                     ``pred_valid`` are low until the reset ends and the tag RAMs are cleared
                     (at most 160 ``clk`` cycles after release). The AXI side keeps its count
                     of outstanding bursts, completes a request already presented on AR,
                     accepts and discards the data of every outstanding burst, and issues no
                     new request until that drain has ended and the core side is released.
                     A request can still start on AR up to the second ``axi_clk`` edge after
                     ``rst_n`` falls, and is completed and drained with the others.
``axi_rst_n`` alone  ``axi_arvalid`` and ``axi_rready`` are low during the reset. The core
                     side keeps its state. Every line whose fill had not been written
                     completely is requested again once the AXI side is released, so the
                     predicted samples are unchanged and only delayed.
Both                 Everything is cleared, as for ``rst_n`` alone with no drain.
===================  =========================================================================

``axi_rst_n`` must be asserted together with the reset of the interconnect
port that serves the block, and that reset must drop every outstanding read.
Otherwise data of bursts issued before the reset would be taken as the data of
the repeated requests.

A reset of either domain clears both ends of both crossing FIFOs. Until each
end has seen the other end released, a reading end treats its FIFO as empty and
a writing end treats it as full. The running
domain learns of the other's reset through a synchronizer and clears its own end
synchronously, so that no flop of a running domain is cleared asynchronously
by the other domain's reset.
