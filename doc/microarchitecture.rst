=================================
Ardara-MC unit interfaces
=================================

1 Conventions
=============

The types named here are those of ``rtl/ardara_pkg.sv``, and the port lists are
those of the unit modules under ``rtl/``. Every unit runs on its own gated copy
of its domain clock. The gate enable is formed in ``ardara_mc`` from a flop of
the feeding unit (or a synchronizer output) OR the unit's own ``busy`` output.

- ``busy`` is a flop, or an OR of flops, of the unit itself. It is 1 whenever
  the unit holds any work, a valid output not yet taken, or state that must
  still advance. While ``busy`` is 0 the unit's clock may stop, so a unit never
  relies on a free-running clock, and with ``busy`` at 0 its ready outputs
  must already show that it can take new work.
- Every ``*_valid`` output that appears in a gate enable in ``ardara_mc`` is
  driven straight from a flop.
- All handshakes are valid/ready: a transfer happens on an edge with both high,
  and valid is never withdrawn before its transfer.
- Reset is active low, asynchronous, already synchronized (``core_rst_n``,
  ``axi_side_rst_n``).

2 cmd_in
========

Registers the command stream in a two-entry skid buffer, so ``cmd_ready`` is a
flop. Routes type 1 packets, header included, to the macroblock stream
(``mb_*``) and types 2 to 5, header included, to the configuration stream
(``cfg_*``). A packet of another type is consumed and dropped by its length.
``*_sop`` marks the header word and ``*_eop`` the last word (a packet of length
0 has both on the header). The packets leave in stream order, and a packet
starts only after the previous one has been taken whole.

``mb_new_slice`` is set on every word of the first macroblock packet after a
slice header. Such a packet is held until ``slice_built`` is 1.
``cmd_ready`` is 0 while ``system_ready`` is 0.

3 list_builder
==============

Holds the 16 frame stores, the next slice's parameters and the working lists
in flops, and the finished lists in ``u_list0`` and ``u_list1`` (64x64 each).
Words 0 to 31 form half 0 and words 32 to 63 half 1. The active half is read by
``addr_map``, and the builder writes only the other half.

- Slice header: stores the parameters, builds the initial lists from the store
  table and writes every entry of both lists (entries 0 to 31) into the idle
  half. Each reordering packet modifies the working lists and writes them
  again. A weight table word rewrites its entry with its weights. An entry word
  holds the store, the parity (``bottom``), ``long_term`` and ``valid``, and its
  ``weights`` field holds the weights in explicit mode, the reference's order
  count in bits 15:0 in implicit mode (the field's count, or the smaller of
  the two for a frame), and 0 otherwise.
- ``slice_built`` is 1 when no slice is pending or every write of the pending
  slice is done.
- ``slice_swap`` (from ``addr_map``, one cycle) flips the active half and makes
  the pending parameters the ``active_params``.
- List read: ``list_read`` with ``list_index0`` and ``list_index1`` in cycle
  t reads both RAMs at edge t+1 (active half), and ``list_entry0`` and
  ``list_entry1`` are registered at edge t+2, valid in cycle t+2 until the
  next read. A read has priority over a builder write in the same cycle. The
  address path from ``list_index*`` to the RAM is combinational.
- Frame-store update: writes the marking and order counts as they arrive,
  waits until ``pipeline_idle`` is 1, writes the plane bases, raises
  ``inval_valid`` (a flop) with ``inval_store`` until ``inval_done`` is seen,
  and only then takes its next configuration word.
- ``store_luma_base64`` and ``store_chroma_base64`` give the plane bases of
  every store in 64-byte units to ``ref_cache``. They change only while
  ``pipeline_idle`` is 1, when no job slot of ``ref_cache`` is in use.

4 addr_map
==========

Takes one macroblock packet at a time. ``slice_swap`` is driven
combinationally for the cycle in which the header word of a packet with
``mb_new_slice`` is taken.

For each partition word A it drives ``list_read`` combinationally in the cycle
in which word A is presented (so the list RAMs read at the next edge), and it
takes word B on the next cycle. For each partition it then produces:

- a ``part_info_t`` on the luma and on the chroma part stream (same contents
  except for the weights: luma in ``weights_first``; Cb in ``weights_first``
  and Cr in ``weights_second`` on the chroma stream);
- unless the partition is constant, a ``cache_job_t`` for each engine of
  ``ref_cache`` (``luma_job_next`` and ``chroma_job_next``).

The part streams are registered, and the jobs have no register in this unit.
A partition leaves in a cycle in which both engines have a free job slot
(``luma_job_ready`` and ``chroma_job_ready``) and both part registers can take
it. ``job_load`` is 1 in that cycle unless the partition is constant, and the
engines load ``luma_job_next`` and ``chroma_job_next`` at its edge. These three
outputs are combinational. ``job_wake`` is a flop that is 1 while a complete
partition is held, which covers every cycle of ``job_load``, and it opens the
``ref_cache`` gate for that cycle.

The partition's window is, for luma,
``x0 = 16 mb_x + 4 x4 + (mv_x >>> 2) - 2`` and
``y0 = 16 mb_y + 4 y4 + (mv_y >>> 2) - 2`` with ``frac = mv & 3``,
``columns`` the width and ``rows`` the height of the partition in samples. For
chroma, ``x0 = 8 mb_x + 2 x4 + (mv_x >>> 3)``,
``y0 = 8 mb_y + 2 y4 + (mv_cy >>> 3)`` with ``frac = mv & 7`` and ``mv_cy``
the vertical vector with the field parity offset of the interface datasheet,
``columns`` and ``rows`` half those of luma. ``pic_width`` and ``pic_height``
are the reference picture's size (samples or pairs, and rows of the field or
frame), and ``structure`` is frame for a frame picture and the entry's parity
for a field picture.
``window_a`` is list 0 for a bi-predicted partition and the only list
otherwise (``list_a`` tells which), ``window_b`` is list 1 of a bi-predicted
partition.

Weights (``component_weights_t``): default bi-prediction uses weights 1 and 1,
``log2_denom`` 0, offsets 0. Explicit uses the entries' weights and the slice's
denominators, with ``explicit_single`` set for a single-list partition (weights
in ``weight0`` and ``offset0``). Implicit bi-prediction computes ``weight0``
and ``weight1`` as clause 8.4.2.3.1 gives, with ``log2_denom`` 5 and offsets 0.
A single-list partition in implicit mode uses default weighting.

``idle`` is 1 when no packet or partition is in progress in the unit.

5 ref_cache
===========

5.1 Organization
----------------

Luma and chroma have separate, identical engines, each with its own tag RAM
(``u_tag_luma``, ``u_tag_chroma``, 256x32 of which 128 words are used), data
banks (``u_bank_luma0`` to ``u_bank_luma3``, ``u_bank_chroma0`` and
``u_bank_chroma1``) and three job slots (``JOB_SLOTS``). They share the
request and fill streams.

A line is one 64-byte luma line or one 32-byte chroma line of one row of a
reference picture (a field row for a field reference). Line number ``y`` is
the row, ``xl`` the line's index along the row (``x / 64`` luma, ``pair / 16``
chroma). The set index is ``{(y + 21 * ((2 * store + parity) mod 3)) mod 64,
xl[0]}``, where parity is 1 for a bottom field and 0 otherwise. The offset
keeps the windows of three different reference fields of one partition row
out of each other's sets. The tag of a way (16 bits) is
``{valid, structure[1:0], store[3:0], yh, xh}`` with
``yh = (y + offset) >> 6`` (luma 5 bits, chroma 4) and ``xh = xl >> 1``
(luma 4 bits, chroma 5). A tag word holds way 0 in bits 15:0 and way 1 in
bits 31:16.

Beat k (8 bytes) of a line in way w of set s lies in bank ``k mod 4`` (luma)
or ``k mod 2`` (chroma) at address ``{s, w, k / 4}`` (luma) or
``{s, w, k / 2}`` (chroma).

5.2 Lookups and locks
---------------------

The job slots of an engine form a ring. A job is loaded into the tail slot,
the jobs are looked up in slot order, and the reads take the job in
``read_slot``, the oldest, whose slot is freed at its last read. Slots
therefore take jobs in order and free them in order, and the lookups run up
to two jobs ahead of the job being read.

A window touches at most two lines in each of its ``rows + 5`` luma rows
(``rows + 1`` chroma rows), and a bi-predicted job has two windows. Every line
is looked up once, ahead of its reads, and locked until the last read of the
job that uses it.

- A miss takes the LRU way of its set if that way is unlocked, or else the
  other way if that one is unlocked, writes the new tag at once and sends a
  request. A lookup that finds both ways locked waits,
  and later lookups wait behind it.
- A lookup of a line whose fill is in flight is a hit that must wait for the
  fill before its reads.
- Each lookup compares its set with the two older lookups still in the
  pipeline and waits until their tag writes are done.
- The bank reads of a job start only after all of its lines have been looked
  up, or as soon as the line of each read is known to be present. In an idle
  block, the first read of a command whose first row hits leaves the bank in
  the seventh cycle after ``cmd_in`` accepted the macroblock header when row 0
  of the first strip lies in one line, and in the eighth, one over the limit,
  when it spans two lines (*Ardara-MC block specification*, section 5.4).

A lookup never finds the LRU way of its set locked while the other way is free.
Every resolved lookup locks its way and makes the other way the LRU way of its
set, and a slot drops all its locks together when its job ends. Let a lookup of
job J reach the compare stage and find the LRU way locked by job H. The lookup
that took that lock made the other way the LRU way, so the last resolved lookup
of the set came after it and locked the other way. All lines of a job are
looked up before those of the next, in the order in which the jobs were loaded,
and lookups resolve in the order in which they start. The last lookup therefore
belongs to H, to J or to a job loaded between them. Slots free their jobs in
the order of loading, and H still holds its slot, so every job loaded after H
up to J still holds its slot and its locks, and the other way is locked too. A
miss therefore takes the LRU way when it is unlocked and otherwise waits with
both ways locked, and the second choice of the victim rule never applies. This
is an argument, not a proof. ``make victim-choice`` checks the state in every
testbench run.

``luma_job_load`` loads ``luma_job_next`` into the tail slot of the luma engine
at the edge that ends its cycle (chroma alike, both driven from ``job_load`` of
``addr_map``). ``luma_job_ready`` is 1 while the tail slot is free, and a load
is allowed only then. The job is shown in its slot already in the cycle of the
load, and the unit's gate must be open at that edge (``job_wake`` in
``ardara_mc``). When the lookups have reached that slot and the pipeline is
empty, the first lookup of the job reads the tag RAM in the load cycle, at the
set formed from ``*_job_next``, and the next lookup follows from the lines
registered in the slot at the load edge. Otherwise the first lookup starts
later from the registered lines. A lookup from ``*_job_next`` enters only an
empty pipeline, and every other lookup is held to the set compare above.

5.3 Reads
---------

For each strip (``INTERP_COLUMNS`` output columns for luma, 4 pair columns for
chroma; the last strip may be narrower) and each window row (``rows + 5`` luma,
``rows + 1`` chroma) one read is issued. For a bi-predicted job the strips
alternate: list 0 strip 0, list 1 strip 0, list 0 strip 1, and so on.

Within a strip with first sample ``xs`` (window coordinate, ``x0 + strip *
columns``), the read covers four consecutive beats (two for chroma) starting
at beat ``read_beat = min(clamp(xs) >> 3, max(pic_width / 8 - 4, 0))`` for
luma and ``min(clamp(xs) >> 2, pic_width / 4 - 2)`` for chroma, where
``clamp`` limits to ``[0, pic_width - 1]``. A luma row one macroblock wide
has only two beats, so it is read from beat 0, and beats 2 and 3 of the read
lie outside the row. The row read is the window row clamped to
``[0, pic_height - 1]``.

``luma_read_valid`` and ``luma_read_info`` are set in the cycle in which the
bank addresses are presented. The bank outputs appear on ``luma_bank_data``
(bank b in bits ``64b+63:64b``) after the following edge and stay until the
next read. A read may be issued only in a cycle in which ``luma_accept`` is
1 (chroma alike). ``error`` is set on a read whose line was filled with an
error response.

5.4 Fills, invalidation, reset
------------------------------

Requests carry the line's byte address divided by 32 (``request_address32``)
and the component. The address is formed when the miss is sent, from the plane
base of the window's store on ``store_luma_base64`` or ``store_chroma_base64``,
the job's stride and the line's row and column. Fills arrive in request order
within each component, as half-lines of 256 bits: a luma line in two entries
(``fill_half`` 0 then 1), a chroma line in one. A fill entry is written into
all banks of its component in one cycle, beat j of the entry into bank ``j mod
4`` (luma) or two cycles (chroma, beats 0 and 1, then 2 and 3).

While ``link_down`` is 1 the AXI side is in reset. Every request sent whose
fill has not been written completely is then lost, and is sent again once
``link_down`` has fallen.

``inval_valid`` clears the valid bit of every way whose store matches, in both
tag RAMs, and then pulses ``inval_done``. After reset both tag RAMs are cleared
before ``init_done`` rises. ``idle`` is 1 when no job is queued or in
progress.

6 axi_reader
============

Contains the request FIFO (core to AXI, 8 entries of 28 bits) and the fill
FIFO (AXI to core, 4 entries of 256 bits and their tags), both with Gray
pointers and two-flop synchronizers on the free-running clocks. The AXI side
issues up to 8 outstanding bursts (section 6 of the interface datasheet) and
gathers four R beats of one ID into each fill entry. ``fill_error`` is set when
any beat of the half-line had a non-OKAY response.

``core_wake`` (core domain) and ``axi_wake`` (AXI domain) come from the
synchronized pointers: ``core_wake`` is 1 while the fill FIFO holds an entry
or ``link_down`` is 1, and ``axi_wake`` while the request FIFO holds one or the
AXI side sees a core reset, so that an idle end still clears its pointers.
Each wake compares a synchronizer output with the unit's own pointer, two gate
levels in front of the clock gate. Beat j of a fill entry lies in bits
``64j+63:64j`` of ``fill_data``. ``fill_valid`` falls when ``link_down`` rises,
the one place where a valid is withdrawn, and ``ref_cache`` takes no fill
while ``link_down`` is 1. ``axi_busy`` holds the AXI
gate open while bursts are outstanding or AR is pending. Resets are handled as
section 8 of the interface datasheet gives. ``link_down`` is the core
domain's synchronized view of the AXI-side reset.

7 Aligners and interpolators
============================

``luma_align`` registers ``read_info`` at the edge of the bank read and the
bank outputs at the next edge, with no logic in front. It then rotates the
four bank words by ``read_beat mod 4``, so that word i is beat ``read_beat +
i``, and selects sample j (0 to ``INTERP_COLUMNS + 4``) of the strip as the
sample at ``clamp(xs + j) - 8 * read_beat``. ``chroma_align`` does the same
with two banks and pairs (``4 * read_beat``).

``luma_interp`` keeps the last six aligned rows of a strip and, from the sixth
row on, gives one output row of ``INTERP_COLUMNS`` samples for each input row,
computed as clause 8.4.2.2.1 gives for the strip's ``frac_x`` and ``frac_y``.
``chroma_interp`` keeps two rows and gives one output row for each input row
from the second on. Both pass ``list``, ``last_row`` (last output row of the
strip), ``last_strip``, ``job_last``, ``error`` and ``strip_columns`` along. Neither
stalls, so ``weight_pred`` must have room for every row in flight when it
raises ``luma_accept`` or ``chroma_accept``.

8 weight_pred and pred_out
==========================

``weight_pred`` takes the part streams in order. Each component holds the
partition that it sequences and one more waiting behind it (``WAITING`` of
``dp_part_sequencer``), and ``luma_part_ready`` (chroma alike) is 1 while the
waiting place is free. With the part registers of ``addr_map`` three partitions
are held, one for each job slot of ``ref_cache``. ``weight_pred`` keeps one
strip of list 0 samples for a bi-predicted partition and combines it with the
list 1 strip that follows. For a constant partition it produces the words of
value 128 itself. It sends each output word to ``pred_out`` with its word
address (0 to 95, interface datasheet section 5.3), data and byte mask, and
raises ``word_mb_end`` with ``word_error`` on the last word of each macroblock
(after both components of the partition marked ``mb_last``).

``pred_out`` writes the words into ``u_out0`` or ``u_out1`` (the macroblock
parity), and once ``word_mb_end`` has been written streams the 96 words of that
buffer in order on the prediction port. ``word_ready`` is 0 while the buffer
of the next macroblock is still being streamed.
