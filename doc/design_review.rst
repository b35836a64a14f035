=======================
Ardara-MC design review
=======================

1 Review
========

The plan of the block, now its specification, was reviewed against the
requirements before design work. The review worked concrete cases through the
plan (areas and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own hazards)
and kept only faults that a failing case could show. The plan was then fixed. A
second review of the fixed plan found five more cases, which are listed in
section 3.

A finding is of high severity when its case gives wrong data, a hang or a
missed requirement, and of medium severity when it costs a margin or breaks a
rule of the plan without wrong data. A row stays open until the test or run
that covers it has passed. The status below is that of the testbench run
``signoff run signoff/ardara_mc.toml --only lock,design,bench,mutants`` on the
commit that adds this status, of ``make model`` and of placement run 6 (its
record in runs/). A row whose cover needs the clock tree, routing or a
project script that does not exist yet stays open.

2 Findings of the first review
==============================

The findings of the first review are listed below.

======  ==============================  ========  ==============================  ======================  ======
ID      Failing case                    Severity  Fix                             Covered by              Status
======  ==============================  ========  ==============================  ======================  ======
DR-1    A B field with list 0 and list  high      Two ways of 128 sets with both  ``hit16`` with          closed
        1 in different stores at equal            tags in one word, set index     different stores at
        vectors. In a direct-mapped               from the field row and xl[0],   equal vectors,
        cache both windows fall in the            locks per way.                  ``workload``, lookup
        same sets, so list 1 waits on                                             pipeline model
        list 0's locks (deadlock) or
        evicts its lines (about 612
        beats a 16x16 macroblock
        against 470).
DR-2    Full load needs 208 four-bank   high      Fill FIFO of 256-bit            ``workload``,           closed
        reads a macroblock. Fill                  half-lines, each written into   bank-conflict
        writes of one 64-bit beat add             all four luma banks in one      assertion
        328 bank cycles (537 against              cycle, for 208 + 82 = 290 bank
        470), and a 64-bit fill path              cycles.
        drains 115 M of the 133 M
        beats a second.
DR-3    The last macroblock of a field  high      An update waits until every     ``lists`` and           closed
        misses on store 5 and the next            earlier command has finished    ``random`` with an
        packet updates store 5.                   its reads, then invalidates     update behind a
        Dropping the fills in flight              the store in both tag RAMs.     missing command,
        leaves the command that asked                                             message model
        for them waiting, and the
        block hangs.
DR-4    A core reset alone clears the   high      Either reset clears both ends   ``reset_core``,         closed
        request FIFO's write pointer              of both FIFOs and their         ``reset_axi``,
        at Gray code 6. The AXI side              synchronizers, each end sees    ``reset_both``,
        samples a mixed code, counts              its FIFO empty until the other  ``reset_sweep``,
        11 entries in 8 slots and                 end is released, and only the   message model
        sends stale requests.                     outstanding-burst count
                                                  survives a core reset.
DR-5    The enable flop of the AXI      high      No gate is enabled from a flop  ``idle`` followed by a  closed
        unit gate sat behind that                 behind it. The AXI gate opens   missing command,
        gate. After an idle period the            on the synchronized request     four-state reset
        next miss moves only the                  pointer or outstanding bursts,  simulation
        synchronizer, and                         the fill side of ``ref_cache``
        ``axi_arvalid`` never rises.              on the synchronized fill
                                                  pointer.
DR-6    Lookup n misses and writes its  medium    Each lookup compares its set    lookup pipeline model,  closed
        tag two cycles after its read,            with the two older lookups and  ``random`` with
        while lookup n+1 has already              waits for their tag writes,     adjacent partitions
        read the old tag. Two 8x8                 which have a cycle of their     sharing a line (no
        partitions sharing a line send            own.                            duplicate burst)
        two bursts for it, or n+1
        locks the victim of n.
DR-7    The insertion budget summed to  high      Budget of 2.85 ns before the    insertion-delay script  open
        3.0 ns before the 5% derate,              derate, unit gates at the root  on the routed layout
        3.15 ns as signed off.                    south of the cluster centre,    at every corner
        Distribution runs up to 2.4 mm            100 um central gap between the
        around the macro rows, and a              bank columns.
        gate driving 8 buffers takes
        0.49 ns.
DR-8    0.70 mm2 of synthesized cells   medium    Core sized from the             floorplan check in CI,  open
        grow about 12% with scan and              synthesized area times 1.3      utilization of the
        15 to 20% with the tree and               (first estimate 2310 x 1730     routed run
        repair, so the planned core               um), recomputed after
        ends near 59% against 53%.                synthesis and fixed at RTL
                                                  freeze.
DR-9    Five interpolator columns need  medium    ``INTERP_COLUMNS`` is 4 or 6,   synthesis records at 4  closed
        as many strips as four and add            whichever gives a cell count    and 6, ``hit16`` at
        logic only for size. Three                nearer 32,000.                  the chosen value
        columns need 6 strips, 252
        cycles plus fill against 256.
DR-10   A 720-byte stride puts a        medium    Plane bases and strides are     burst assertion in the  closed
        64-byte line at 4048, and its             multiples of 64 bytes, so       testbench's AXI model,
        burst crosses the 4 KB                    every burst is aligned.         ``partial`` with the
        boundary at 4096.                                                         narrowest stride
DR-11   Interpolating all of list 0     medium    Strips alternate between list   ``hit16``               closed
        before list 1 needs a                     0 and list 1, and
        384-sample buffer, or a                   ``weight_pred`` holds one
        read-modify-write of the                  strip of list 0 samples.
        output RAM at 288 cycles
        against 256.
======  ==============================  ========  ==============================  ======================  ======

3 Cases of the second review
============================

The cases of the second review are listed below.

======  ==============================  ========  ==============================  ======================  ======
ID      Failing case                    Severity  Fix                             Covered by              Status
======  ==============================  ========  ==============================  ======================  ======
R2-1    Frame row 10 and row 10 of the  high      The picture structure (frame,   ``lists``               closed
        top field of one store are                top or bottom field) is part
        different picture lines, but              of the tag.
        they had the same set and tag,
        so one could be read as the
        other.
R2-2    A reset of one domain cleared   high      The reset reaches the running   ``reset_sweep``,        closed
        flops of the other, running               domain through a synchronizer,  message model
        domain asynchronously, so                 and that domain clears its own
        their release was not timed to            flops synchronously.
        that domain's clock.
R2-3    After an AXI reset alone the    high      The interface requires the      *Ardara-MC integration  closed
        interconnect can still return             interconnect port to be reset   notes*, section 4
        beats of bursts sent before               with ``axi_rst_n`` and to drop
        it, which would be taken as               every outstanding read.
        data of the repeated requests.
R2-4    Both windows of one             medium    The set index adds a per-field  ``workload``            closed
        bi-predicted partition fall in            offset of 21 x ((2 x store +
        the same sets and lock both               parity) mod 3) rows.
        ways, so the lookups of the
        next partition wait and the
        lookahead cannot hide the miss
        latency.
R2-5    A ``clk`` pin on the west edge  high      ``clk`` and ``rst_n`` are       insertion-delay script  open
        puts 1.15 mm of trunk ahead of            placed at the middle of the     on the routed layout
        the root, about 0.65 ns, which            south edge, next to the unit
        breaks the 2.85 ns budget.                gates.
======  ==============================  ========  ==============================  ======================  ======

4 Cases found during implementation
===================================

The cases below were found while the design was built, from its own reports.

======  ==============================  ========  ==============================  ======================  ======
ID      Failing case                    Severity  Fix                             Covered by              Status
======  ==============================  ========  ==============================  ======================  ======
I-1     With the first row of the       high      The mapper announces each job   ``make hit-latency``    fixed
        first strip over two cache                in the cycle before its         (both cases, 7 and 7)
        lines, the first hit needs two            register loads, and an idle
        tag words from the single-port            engine reads the first tag
        tag RAM, and the first bank               word then, so the second word
        read comes in cycle 8 against             is read one edge later.
        at most 7.
I-2     Chains stay within one domain,  medium    The domains fill the chains in  floorplan check on the  fixed
        and the AXI domain holds 12%              turn, and chain 10 passes from  stitched database,
        of the flops (1,569 of                    ``core_clk`` to ``axi_clk``     ``make scan-shift``
        13,124). With 12 chains the               through a lockup latch. The     (route run 3)
        best split leaves chains                  chains hold 1,145 to 1,146
        32.6% apart against 10%.                  flops, 0.09% apart.
======  ==============================  ========  ==============================  ======================  ======

5 Review of the channel floorplan
=================================

The floorplan that sizes the chroma and luma channels from the area of their
units (specification, section 7) changes the plan, so it was reviewed in the
same way, against the requirements and the specification only. The cases are
listed below, with the run that covers each.

======  ==============================  ========  ==============================  ======================  ======
ID      Failing case                    Severity  Fix                             Covered by              Status
======  ==============================  ========  ==============================  ======================  ======
R3-1    The core is fixed for final     high      The outline stays. The growth   utilization of the      open
        cells of 1.3 times synthesis,             is brought down at its causes   final layout in the
        but the channels are sized                (clock-tree padding, repair     route run 3 record
        for the 1.45 that route run 2             chains), and the channels
        showed. At 1.45 the final                 keep 1.45 as the bound that
        layout holds 1.688 mm2 of                 was measured.
        cells and 56.3% of the core
        against 53%.
R3-2    An exclusive region over the    medium    Four rows along each bank pin   placement run 9, legal  fixed
        whole channel leaves the tie              edge stay outside the region,   placement
        cells and drivers of 140 bank             for the cells whose loads are
        inputs a macro with no legal              bank pins. The first trial of
        site within about 400 um; a               the whole-channel region
        tie cell at a bank pin cannot             stopped in legalization on a
        be legalized.                             tie cell (DPL-0017).
R3-3    The insertion budget still      medium    The budget is derived again     ``make clock-report``   open
        counts 2.4 mm of distribution,            from the fixed outline with     on route run 3
        while the chroma capture                  the north-west block as the
        registers lie 2.53 mm from                worst branch (specification,
        the root and the core side of             section 9.4).
        ``axi_reader`` 2.5 to 2.9 mm.
R3-4    The region edges are off the    low       Each channel gets one row more  floorplan check in CI   fixed
        row grid, so the luma region              than its area needs, which      (channel density)
        keeps 64 whole rows, and its              brings the luma region to
        grown area reaches 0.610                  0.583 and the chroma region
        against the density of 0.60.              to 0.574.
R3-5    The outer north supply taps     low       The specification no longer     sign-off ``ir`` and     closed
        lie about 60 um outside the               claims the cluster lies under   ``make ir-report`` on
        bank columns, not over them               the taps. The drop at the       route run 3
        as the specification said.                cluster is taken from the IR
                                                  analysis.
R3-6    Figures of the first estimate   low       The figures are given on the    this specification      fixed
        (tap positions, west-edge                 fixed outline, with the die
        trunk length, coordinate                  origin stated once.
        origin) remained in the
        specification.
======  ==============================  ========  ==============================  ======================  ======

6 Notes on the status
=====================

The rows of the review of the channel floorplan rest on route run 3 and
sign-off run 3. R3-1 stays open: the final layout stands at 58.7% with the
cells 1.53 times their synthesized area. R3-3 stays open at 3.192 ns of
insertion (``make clock-report``). R3-5 is covered: ``make ir-report`` gave 0.68% on
VDD and 0.63% on VSS at 1.25 times full load on route run 3, and sign-off
``ir`` 0.30% on the worst rail at full load. R3-2 and R3-4 are covered by the legal placement and the floorplan
check of route run 3, which passed.

DR-2 rests on the ``workload`` figure (432.4 cycles a macroblock against 470)
and on the bank-conflict assertion in ``cache_engine``, which held in all
twelve runs of a build of the same testbench with Verilator's ``--assert``.
R2-2 rests on the message model and on the reset runs. A simulation at zero
delay cannot show a flop caught in its setup window, so the reset runs show
only that the synchronized clear gives the right outcome. DR-5 rests on the
``idle`` run and on the four-state reset simulation (``make reset-x``, Icarus),
in which no control output is unknown in the 400 cycles after release. DR-7
and R2-5 stay open: the clock-tree stage of route run 1 gives 3.58 ns of
insertion at the slow corner with the late derate, against 3.0 ns, because the
tree builder balances every gated branch with delay buffers and binary buffer
levels (*Route run 1: the first pass to GDS*, section 2). The clock port and
the unit gates sit where R2-5 put them, so the excess lies below the unit
gates. DR-8 waits for the utilization of the routed run in the whole sign-off
record. I-1 is fixed by the early first tag lookup of the frozen RTL.
