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
missed requirement, of medium severity when it costs a margin or breaks a rule
of the plan without wrong data, and of low severity when it leaves only a
figure or a document wrong. A row stays open until the test or run that covers
it has passed. The status below rests on sign-off run 5 on the database of
route run 5 (RTL of commit 5e32c19) for the testbench, on sign-off and the
project's own checks on route run 8b for the layout, on ``make model``
(*Ardara-MC protocol models*, section 4) and on a build of the same testbench
with Verilator's ``--assert``. Section 8 gives the figures behind each status.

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
        writes of one 64-bit beat add             all four luma banks in one      assertion of
        328 bank cycles (537 against              cycle, for 208 + 82 = 290 bank  ``cache_engine`` in an
        470), and a 64-bit fill path              cycles.                         ``--assert`` build
        drains 115 M of the 133 M
        beats a second.
DR-3    The last macroblock of a field  high      An update waits until every     ``lists`` with an       closed
        misses on store 5 and the next            earlier command has finished    update behind a
        packet updates store 5.                   its reads, then invalidates     missing command on its
        Dropping the fills in flight              the store in both tag RAMs.     store, message model
        leaves the command that asked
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
        gate. After an idle period the            on the synchronized request     ``make reset-x``
        next miss moves only the                  pointer or outstanding bursts,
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
DR-7    The insertion budget summed to  high      Budget of 2.85 ns before the    ``make clock-report``   closed
        3.0 ns before the 5% derate,              derate, unit gates at the root  on route run 8b (2.950
        3.15 ns as signed off.                    south of the cluster centre,    ns against 3.0)
        Distribution runs up to 2.4 mm            100 um central gap between the
        around the macro rows, and a              bank columns.
        gate driving 8 buffers takes
        0.49 ns.
DR-8    0.70 mm2 of synthesized cells   medium    Core sized from the             floorplan check in CI,  open
        grow about 12% with scan and              synthesized area times 1.3      utilization in
        15 to 20% with the tree and               (first estimate 2310 x 1730     sign-off on route run
        repair, so the planned core               um), recomputed after           9 (57.2% against 53%)
        ends near 59% against 53%.                synthesis and fixed at RTL
                                                  freeze.
DR-9    Five interpolator columns need  medium    ``INTERP_COLUMNS`` is 4 or 6,   trial synthesis at 4    closed
        as many strips as four and add            whichever gives a cell count    and 6 columns,
        logic only for size. Three                nearer 32,000.                  ``hit16`` at 4 columns
        columns need 6 strips, 252
        cycles plus fill against 256.
DR-10   A 720-byte stride puts a        medium    Plane bases and strides are     burst assertion in the  closed
        64-byte line at 4048, and its             multiples of 64 bytes, so       testbench's AXI model,
        burst crosses the 4 KB                    every burst is aligned.         ``partial`` with the
        boundary at 4096.                                                         narrowest stride
DR-11   Interpolating all of list 0     medium    Strips alternate between list   ``hit16`` (178 cycles)  closed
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
        interconnect can still return             interconnect port to be reset   notes*, section 5,
        beats of bursts sent before               with ``axi_rst_n`` and to drop  ``reset_axi`` with the
        it, which would be taken as               every outstanding read.         testbench's AXI model
        data of the repeated requests.                                            dropping every read
R2-4    Both windows of one             medium    The set index adds a per-field  ``workload`` (434.3     closed
        bi-predicted partition fall in            offset of 21 x ((2 x store +    cycles against 470,
        the same sets and lock both               parity) mod 3) rows.            sign-off run 5)
        ways, so the lookups of the
        next partition wait and the
        lookahead cannot hide the miss
        latency.
R2-5    A ``clk`` pin on the west edge  high      ``clk`` and ``rst_n`` are       port and trunk stages   closed
        puts 1.15 mm of trunk ahead of            placed at the middle of the     of
        the root, about 0.65 ns, which            south edge, next to the unit    ``make clock-report``
        breaks the 2.85 ns budget.                gates.                          on route run 8b
======  ==============================  ========  ==============================  ======================  ======

4 Cases found during implementation
===================================

The cases below were found while the design was built, from its own reports.

======  ==============================  ========  ==============================  ======================  ======
ID      Failing case                    Severity  Fix                             Covered by              Status
======  ==============================  ========  ==============================  ======================  ======
I-1     With the first row of the       high      An idle engine reads the first  ``make hit-latency``    open
        first strip over two cache                tag word in the cycle of        (7, and 8 over two
        lines, the first hit needs two            ``job_load``, which loads the   lines, from the
        tag words from the single-port            job into its slot, and the      header, commit
        tag RAM, and the first bank               second at the next edge. From   8caf653)
        read comes in cycle 8 after               the header the case still
        word A, against at most 7.                takes 8 cycles.
I-2     Chains stay within one domain,  medium    The domains fill the chains in  floorplan check and     fixed
        and the AXI domain holds 12%              turn, and chain 10 passes from  ``make scan-shift`` on
        of the flops (1,569 of                    ``core_clk`` to ``axi_clk``     route run 4
        13,124). With 12 chains the               through a lockup latch. The
        best split leaves chains 32.6%            chains hold 1,145 to 1,146
        apart against 10%.                        flops, 0.09% apart.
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
R3-1    The core is fixed for final     high      The outline stays. The growth   utilization in          open
        cells of 1.3 times synthesis,             is brought down at its causes   sign-off on route run
        but the channels are sized for            (clock-tree padding, repair     9 (57.2%, cells 1.47
        the 1.45 that route run 2                 chains), and the channels keep  times synthesis)
        showed. At 1.45 the final                 1.45 as the bound that was
        layout holds 1.688 mm2 of                 measured.
        cells and 56.3% of the core
        against 53%.
R3-2    An exclusive region over the    medium    The channel fences steer        legal placement of      fixed
        whole channel leaves the tie              global placement only and are   placement run 9,
        cells and drivers of 140 bank             removed before legalization.    floorplan check of
        inputs a macro with no legal              Trials with a fence over the    route run 4
        site within about 400 um, and             whole channel and with four
        a tie cell at a bank pin                  rows along each pin edge left
        cannot be legalized.                      out both stopped in
                                                  legalization (DPL-0017).
R3-3    The insertion budget still      medium    The budget is derived again     ``make clock-report``   closed
        counts 2.4 mm of distribution,            from the fixed outline with     on route run 8b (2.950
        while the chroma capture                  the north-west block as the     ns against 3.0)
        registers lie 2.53 mm from the            worst branch (specification,
        root and the core side of                 section 9.4).
        ``axi_reader`` 2.5 to 2.9 mm.
R3-4    The region edges are off the    low       Each channel gets one row more  floorplan check of      fixed
        row grid, so the luma region              than its area needs, which      route run 4 (channel
        keeps 64 whole rows, and its              brings the luma region to       density)
        grown area reaches 0.610                  0.583 and the chroma region to
        against the density of 0.60.              0.574.
R3-5    The outer north supply taps     low       The specification no longer     sign-off ``ir`` and     closed
        lie about 60 um outside the               claims the cluster lies under   ``make ir-report`` on
        bank columns, not over them as            the taps. The drop at the       route run 8b
        the specification said.                   cluster is taken from the IR
                                                  analysis.
R3-6    Figures of the first estimate   low       The figures are given on the    none found, a change    fixed
        (tap positions, west-edge                 fixed outline, with the die     of the text only
        trunk length, coordinate                  origin stated once.
        origin) remained in the
        specification.
======  ==============================  ========  ==============================  ======================  ======

6 Review of the redrawn outline
===============================

The outline was redrawn once from the final cell area (specification,
section 7.2). The plan's own review of the redraw gave R4-1 to R4-4, whose
fixes are in the floorplan stage and its check. The new floorplan and the
figures of route run 11, its confirmation run, were then reviewed apart
from the work on them, with only the requirements and the specification
as inputs. That review gave R5-1 to R5-7.

======  ==============================  ========  ==============================  ======================  ======
ID      Failing case                    Severity  Fix                             Covered by              Status
======  ==============================  ========  ==============================  ======================  ======
R4-1    A core drawn at 4:3 gives a     high      The die is drawn at 4:3 (539    floorplan check on      fixed
        die of 1.324, which the                   rows of 5701 sites, 1.3332),    route run 11
        floorplan check fails, and                and the floorplan stage and     (outline and planned
        the planned utilization at                its check take the measured     utilization 52.76%)
        1.3 times synthesis reads                 growth of 1.47.
        49.4%.
R4-2    The added height lies between   high      The tree stage refuses a tree   tree stage of route     fixed
        the south clock pin and the               over 2.77 ns. Leaf buffers of   run 12 (2.754 ns);
        cluster, so a tree at 2.80 ns             the latest registers go up a    route run 11 read
        ends near 3.03 ns after                   size before padding, and a      2.814 ns
        routing.                                  trunk buffer drives at most
                                                  one spacing of wire over all
                                                  its branches.
R4-3    A die-area band of 5.60 to      medium    The band is 5.75 to 5.92 mm2,   die 5.868 mm2 on route  fixed
        6.01 mm2 allows 51.4 to 55.3%             and ``make check-utilization``  run 11
        at today's cells.                         holds the final layout to
                                                  52.5 to 53.5%.
R4-4    Sized for exactly 53.0%, the    medium    The outline is sized for        ``make                  fixed
        outline leaves less room                  52.7%.                          check-utilization`` on
        before 53.5% than two routes                                              route run 12 (52.82%)
        of one placement differed by.
R5-1    The latest register's group     high      As R4-2. Gates joined to the    tree stage of route     fixed
        gate sits 2 um past the edge              trunk on their way to the tap   run 12 and its trials
        of its tap square, so its                 were tried (all gates, and the  (the far west gate
        clock runs 117 um past it to              gate of the latest register     2.802 ns before the
        a tap buffer and back, one                alone) and not taken. The       leaf step, level with
        ``buf_16`` stage more.                    trunk rule of R4-2 takes that   the next branch)
                                                  branch 0.10 ns earlier.
R5-2    The insertion budget of         medium    The budget is given again for   specification, section  open
        section 9.4 allows for 2.6 mm             the redrawn outline from route  9.4
        of channel path, and 421                  run 11.
        registers lie beyond it on
        route run 11 (farthest 2.94
        mm). Rows R3-1, R3-3 and R3-5
        rest on the old outline.
R5-3    At route run 10b's cells the    medium    The final utilization is        ``make                  fixed
        new core gives 52.65%, only               measured on route run 11, and   check-utilization`` on
        8,300 um2 above 52.5%.                    the outline was fixed at the    route run 12 (52.82%,
                                                  smaller one (538 rows of 5691   0.32 points above the
                                                  sites).                         floor)
R5-4    337 of the 1,036 fill FIFO      medium    Not changed in this run. A      clock report of route   open
        flops lie east of the                     placement region in the         run 11 (``axi_clk``)
        cluster, not in the                       north-west, with a check item,
        north-west, and the latest                or a corrected section 7.5.
        ``axi_clk`` register arrives
        at 2.83 ns at the tree stage.
R5-5    The checks tell a wrong         low       Not changed. A floor on the     none                    open
        outline only by its size:                 placed utilization (about
        planned utilization repeats               47.6%) would show a thin
        the floorplan's arithmetic                margin in CI.
        and placed utilization has
        no floor.
R5-6    The integration note gives      low       The note gives the fixed        integration note on     fixed
        the RTL-freeze die and taps.              outline's die, pins, taps,      route run 13, the
                                                  scan, IR, power and hand-off    release build of
                                                  figures, and its clock tables,  release 2.0
                                                  each with the run that made
                                                  it.
R5-7    The refused tree of route run   medium    The run record says that the    *Route run 11*          fixed
        11 was copied to the tree                 refused tree was taken on by
        stage's database name and                 hand for the confirmation run,
        routed, so make treats it as              and no release is cut from it.
        passed in that build folder.
======  ==============================  ========  ==============================  ======================  ======

7 Review of the three-slot cache
================================

The three job slots of the reference cache and the outline redrawn for
them (*Ardara-MC block specification*, sections 5.2 and 7.2) change the
plan, so they were reviewed apart from the work on them, with the
requirements, the plan, the specification and the RTL as inputs. The review
worked the cases through the RTL and showed each finding by a testbench run
or by arithmetic on the figures. The cases are listed below.

======  ==============================  ========  ==============================  ======================  ======
ID      Failing case                    Severity  Fix                             Covered by              Status
======  ==============================  ========  ==============================  ======================  ======
R6-1    The integration notes derived   medium    The notes promise the rate at   ``make bench-extra``,   fixed
        that the full-load rate holds             40 cycles, the testbench's      ``window_load`` runs
        up to about 75 ``axi_clk``                read latency. The two           at 48 cycles (at most
        cycles of read latency. The               window_load streams at 48       468.2 cycles a
        window_load runs take 478.1 to            cycles (at most 468.2) are a    macroblock)
        488.5 cycles a macroblock at              measurement, not a tolerance.
        52 cycles, over 470.                      ``make bench-extra`` runs both
                                                  at 48 cycles.
R6-2    The new outline plans 53.30%,   medium    Not changed. The die goal of    ``make                  open
        0.011 mm2 of cells below the              the locked limits allows no     check-utilization`` on
        53.5% ceiling of ``make                   4:3 die below 53.21%. R4-4 is   the first layout of
        check-utilization``, less than            reopened until a layout on the  the outline
        the 0.029 mm2 that two routes             outline passes the check.
        of one placement differed by.
R6-3    The specification, the README   low       The documents give the          none, a change of the   fixed
        and the integration notes gave            outline of 541 rows of 5722     text only
        the pins, taps and bank                   sites (specification, section
        positions of the outline of               7; integration notes, section
        538 rows.                                 1).
R6-4    The lookup-pipeline model       low       ``make model`` runs the model   ``make model``          fixed
        holds two jobs, so the                    with three jobs at one set,     (228,862 and 1,290,769
        three-slot lookahead is not               with three and four tags a      states, no error);
        model-checked. At full size               set, and the model checks the   seeded fault 4 of
        with three jobs the model had             victim-choice state as an       ``make model-faults``
        not finished after 85.7 M                 invariant. Three jobs at two    fails that invariant
        states.                                   sets are not run.
R6-5    The trial synthesis that        low       The run record of the layout    *Route run 14*          fixed
        decided the redraw had no run             that followed gives the
        record, and its commit gave               synthesis (1,220,554 um2 of
        53.76% for the old outline                standard cells) and 53.89%.
        where its own figures give
        53.89%.
======  ==============================  ========  ==============================  ======================  ======

The review found no hazard or deadlock in the three-slot RTL. Stress runs
with about 60 frame-store updates of stores in use, each right behind
macroblocks of whole-window misses, with error partitions, slice changes
and AXI resets, all passed. The hit latency over two lines stays a miss
(row ``hit_latency`` of ``signoff/pending``). The review suggested reading
the banks of the left line one cycle before those of the right line, which
was not tried.

8 Notes on the status
=====================

The testbench rows rest on sign-off run 5, in which all twelve testbench runs
passed on the RTL and on the netlists. ``hit16`` gave 178 cycles a macroblock
against 256, which covers DR-1, DR-9 (at 4 columns) and DR-11, and
``workload`` gave 434.3 cycles against 470, which covers DR-2 and R2-4. Both
protocol models pass (6,716,752 and 3,392,866 states) with every cover
property reached. DR-3, DR-4, DR-6, DR-10 and R2-1 rest on the testbench runs
named in their rows, which passed in the same sign-off run, and on the
protocol models where their rows name one.

The bank-conflict assertion of DR-2 (``fill write and bank read in one cycle``
in ``cache_engine``) is compiled out of the sign-off testbench, which Verilator
builds without ``--assert``. It held in all twelve runs of the same testbench
built with ``--assert`` on the RTL of commit 5e32c19. No make target builds
that testbench yet, so ``make signoff`` does not repeat the check.

R2-2 rests on the message model and on the reset runs. A simulation at zero
delay cannot show a flop caught in its setup window, so the reset runs show
only that the synchronized clear gives the right outcome. DR-5 rests on the
``idle`` run, which sends a missing command after 3,000 idle cycles, and on
``make reset-x`` (Icarus), in which no control output is unknown in the 400
cycles after release. R2-3 rests on the integration requirement and on the
testbench's AXI model, which drops every outstanding read when ``axi_rst_n``
is asserted.

DR-7 and R3-3 are closed. ``make clock-report`` gave 2.890 ns of insertion at
the slow corner with the late derate on route run 10b, against 3.0 ns, and a
register spread of 1.536 ns against 1.8 ns, after the resize stage sized up
the leaf buffer of the one register that route run 10a had put at 3.081 ns
(*Route run 10*, section 3). It gave 2.983 ns on route run 9, with a
leaf stage of 1.089 ns over its 0.70 ns budget where the ECO stage buffered
a clock pin, and a register spread of 1.782 ns against 1.8 ns. It gave
2.950 ns on route run 8b, with
1.483 ns in the distribution stage against its budget of 1.50 ns. The group
gate stage of the latest register (0.329 ns against 0.25 ns) is over its
budget, and its leaf stage (0.689 ns against 0.70 ns) is within it. The same
report passes on the register spread of ``core_clk`` (1.717 ns against 1.8 ns)
and on the clock-pin slew at the typical corner (88 ps on ``axi_clk`` and 111
ps on ``core_clk`` against 150 ps). Route run 7 gave 2.951 ns, route run 5
2.896 ns, route run 4 2.857 ns and route run 3 3.192 ns. R2-5 is closed
because its case, the trunk ahead of the root, is gone. The port and trunk
stages took 0.086 and 0.156 ns against budgets of 0.10 and 0.20 ns on route
run 8b.

DR-8 and R3-1 stay open. The final layout of route run 10b stands at 57.2%
of the core against 53%, with 1.737 mm2 of cells and 81,445 placed cells, in
sign-off run 10. Route run 9 stood at 57.2% with 1.738 mm2 of cells and
81,427 placed cells in sign-off run 9, after its placement shared tie cells and its tree sized the
leaf clock buffers to their load (*Route run 9*, section 6). Route run 8b
stood at 59.5% with 1.851 mm2 of cells and 85,261 placed cells in the release
run of release 1.1. Route run 7 stood at 59.5%, route run 5 stood at
58.2% (*Sign-off run 5: route run 5*, section 2), route run 4 at 58.2% and
route run 3 at 58.7%. R3-5 is covered by sign-off ``ir`` on route run 8b, with
0.31% on VDD and 0.31% on VSS at full load, and by ``make ir-report`` on route
run 8b, which gave 0.70% on VDD and 0.69% on VSS at 1.25 times full load
(0.73% and 0.68% on route run 5, 0.68% and 0.63% on route run 3). R3-2, R3-4
and I-2 are covered by the floorplan check, which passed on route run 4 and
again on route runs 7 and 8b, placed anew from a clean checkout, with every
register of the channel units in its channel, channel densities of 0.583 and
0.574, and chains of 1,145 to 1,146 flops. The release run on route run 8b
found its placement legal. ``make scan-shift`` flushed all twelve chains of
the final netlist of route run 8b. I-1 stays open. ``make hit-latency``
counts from the macroblock header, as the requirement asks, and on the RTL of
commit 8caf653 gives 7 cycles with the first row in one line and 8 over two
lines, against 7, so the hit latency stands as a miss in ``signoff/pending``
(row ``hit_latency``; *Ardara-MC block specification*, section 5.4). No test
covers R3-6, which changed only the text of the specification.

R4-1 and R4-3 are covered by ``make check-floorplan`` on route run 11
(outline 1.3332, planned utilization 52.76%, die 5.868 mm2). ``make
check-utilization`` read 52.51% on route run 11's final database, 0.01
points above the floor, so the outline was fixed at 538 rows of 5691 sites
(5.847 mm2). On route run 12, the first layout on it, the check read 52.82%
(1.735 mm2 of cells), which covers R4-4 and R5-3. R4-2 and R5-1 are covered
by route run 12's tree stage, 2.754 ns against its ceiling of 2.77 ns, after
the trunk rule of commit b9796ea (*Route run 12*, section 2). Its final
database read 3.069 ns of insertion, over the limit, from a fault of the
resize stage that the same record gives; with the fix the resize and final
stages on its ECO database read 2.961 ns (route run 12b), inside the limit
and 11 ps over the flow's target. R5-6 is covered by the integration notes,
whose figures are now those of route run 13, the release build of release
2.0.
