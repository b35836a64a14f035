=======================
Repeatable stage builds
=======================

1 Runs
======

Route runs 9 and 10 built every stage up to global routing from inputs
with the same content hashes, and their databases are equal byte for byte
up to the stitch stage. The tree and global-route databases differ, and
global routing read -5.378 ns before its repair in route run 9 against
-3.207 ns in route run 10, although the tree stage printed the same
summary line. A third build gave a third tree.

The databases were compared with ``scripts/dump_db.py``, which writes
every instance, port and net in name order and every wire as its decoded
segments, vias and patches in coordinate order, and the GDS with
``scripts/dump_gds.py``. Each stage was then built again from the input
database of route run 10 (its build folder read only, the inputs copied).
The tree stage ran with the script of route run 10 and with the fix of
commit dff2a77, and every other stage with a script equal to route run
10's. Sessions ran at the flow's own thread counts: 4, with 12 in detailed
routing and 8 in the detailed routing of the ECO and resize stages.

2 First difference
==================

The tree databases of route runs 9 and 10 differ in two lines of their
dumps, the orientation of two flops at the same place::

    < inst u_ref_cache.u_luma.u_request.stage_frame_row\[3\]_reg sg13g2_sdfrbpq_1 325920 703080 R0 PLACED -
    > inst u_ref_cache.u_luma.u_request.stage_frame_row\[3\]_reg sg13g2_sdfrbpq_1 325920 703080 MY PLACED -
    < inst u_weight_pred.u_chroma.strip_buffer\[498\]_reg sg13g2_sdfrbpq_1 2396640 892080 R0 PLACED -
    > inst u_weight_pred.u_chroma.strip_buffer\[498\]_reg sg13g2_sdfrbpq_1 2396640 892080 MY PLACED -

Names, cells, places, nets and the database ``tree.odb`` written after the
tree builder are equal. The two stage logs are equal up to the mirroring
step at the end of the stage::

    route run 9   [INFO DPL-0020] Mirrored 30324 instances
                  [INFO DPL-0022] HPWL after           5320061.2 u
    route run 10  [INFO DPL-0020] Mirrored 30326 instances
                  [INFO DPL-0022] HPWL after           5320072.5 u

Global routing then starts from pins that differ on two flops. With 100
congestion iterations its result moves far from so small a change: in
route run 10 the first route was 9,785 um (0.12%) shorter, and 3,973
instance lines and 3,274 net headers of the two global-route dumps differ
after the repair.

3 Cause
=======

The tree stage was run several times from the same stitch database, with
a copy of the stage script that also wrote the database just before
``optimize_mirroring``. That database was equal byte for byte in every
run, and the mirroring chose differently:

======================================================  =====  ==============  =====================
Session                                                 Runs   Mirrored        HPWL after (um)
======================================================  =====  ==============  =====================
Tree stage, 4 threads (route runs 9 and 10, 2 reruns)   4      30,324 or       5320061.2, 5320072.5
                                                               30,326          or 5320073.5
Tree stage, 4 threads, under ``setarch -R``             2      30,325, 30,324  5320072.0, 5320073.5
Tree stage, 1 thread throughout                         2      30,324          5320059.4 in both
``optimize_mirroring`` alone on the written database    12     30,325          5320072.0 in all
======================================================  =====  ==============  =====================

The runs of the last row differ in thread count (1 and 4), address
randomization (on and off), an added 50 kB environment variable, an empty
environment and the working folder, and all twelve wrote the same
database.

``optimize_mirroring`` flips each candidate cell that shortens its nets,
so the order of the candidates decides between flips that tie. In the
installed binary its candidate search keeps nets in a ``std::set`` of
pointers, which is ordered by their addresses in memory. A session that has only read the database
lays out its heap the same way every time, and so does a session on one
thread. In the tree stage the repairs and parasitic estimates before the
mirroring run on 4 threads, whose allocations leave the heap laid out
differently from run to run. Address randomization moves the whole heap
and keeps the order of addresses, so turning it off changed nothing.

4 Fix
=====

The tree stage writes its legal placement, runs ``optimize_mirroring`` in
a session of its own that only reads that database, and copies the
orientations and places that it chose back into its own database
(``mirror_in_own_session``, lines 1029 to 1069 of ``flow/cts.tcl``, in
place of the single ``optimize_mirroring`` line). The session's lines go
into the stage log::

    [INFO DPL-0020] Mirrored 30325 instances
    [INFO DPL-0021] HPWL before          5399471.3 u
    [INFO DPL-0022] HPWL after           5320072.0 u
    [INFO DPL-0023] HPWL delta               -1.5 %
    cts: 30325 cells mirrored in a session of their own

The tree then ends as the last row above, and the stage's summary line is
that of route run 10 except the slow-corner hold, 0.005 ns against
0.004 ns::

    cts: insertion 2.760 ns, register spread 1.522 ns, slow setup -0.001/-0.001 hold 0.005/0.000, fast setup 2.395/0.000 hold -0.024/-0.091, slew 2 cap 6 fanout 0, 547 gates

The placement stage ends with the same step and was left as it is. Its
four builds from one power-grid database (route runs 9 and 10 and two
rebuilds) mirrored 22,967 cells each and are equal byte for byte, but the
same hazard lies there.

5 Before and after
==================

``make repeat-check STAGE=name`` builds one stage twice from the build's
input database into ``repeat/NAME/a`` and ``repeat/NAME/b``, compares the
dumps and fails with the first differing lines. ``make repeat-check-fault``
dumps the placed database once as it is and once with one cell moved by a
site, and passes only when the comparison fails on the moved cell::

    repeat-check: damaged copy differs
    4c4
    < inst _40050_ sg13g2_o21ai_1 2128800 703080 R0 PLACED -
    ---
    > inst _40050_ sg13g2_o21ai_1 2129280 703080 R0 PLACED -
    repeat-check-fault: the dump with a moved cell failed the comparison as it must

The tree stage was built twice with the fix by ``make repeat-check
STAGE=cts``. To keep within 8 threads, every other stage was built once
more from route run 10's input database of that stage and compared with
route run 10's own output of it, whose input hash equals that of this
commit. Synthesis is compared as its netlist, and the GDS by its dump,
since the file holds the time of writing.

The table below gives each stage's builds and its dumps. Line counts are
those of the dump.

===========  ==============================================  ==========================================
Stage        Builds compared                                 Result
===========  ==============================================  ==========================================
synth        route run 10, one rebuild                       netlists equal byte for byte
floorplan    route run 10, one rebuild                       equal, 318,076 lines, databases equal
scan         route run 10, one rebuild                       equal, 318,076 lines, databases equal
pdn          route run 10, one rebuild                       equal, 523,659 lines, databases equal
place        route runs 9 and 10, two rebuilds               databases equal byte for byte
stitch       route run 10, one rebuild                       equal, 634,538 lines, databases equal
cts, before  route runs 9 and 10, two rebuilds               three different trees, two lines apart
                                                             between route runs 9 and 10
cts, after   two builds by ``make repeat-check STAGE=cts``   equal, 678,818 lines, databases equal
groute       route run 10, one rebuild                       equal, 1,496,124 lines, databases equal
detour       route run 10, one rebuild                       equal, 1,510,255 lines, databases equal
droute       route run 10, one rebuild                       equal, 3,405,588 lines, databases equal
eco          route run 10, one rebuild                       equal, 3,445,965 lines, databases equal
resize       route run 10, one rebuild                       equal, 3,504,701 lines, databases equal
final        route run 10, one rebuild                       equal, 3,504,701 lines, databases equal
gds          route run 10, one rebuild                       equal, 981,069 lines, the files differ in
                                                             their time stamps alone
===========  ==============================================  ==========================================

The rebuilt global route read as route run 10 at each step::

    groute: overflow 0 after the first route, wire length 7931433 um
    groute: before repair, slow setup -3.207/-628.762 hold -0.261/-1.034, fast setup 2.466/0.000 hold -0.192/-1.861

so the 2.2 ns between route runs 9 and 10 before repair came from the two
mirrored flops alone.

6 Two builds from empty folders
===============================

Route run 12 (``make signoff``) and a second build of the same commit
(``make gds``) ran in two fresh clones of commit 06a75d3, each with an
empty build folder and the Makefile's thread counts, started 17 minutes
apart on the same machine. ``make compare-builds`` (commit b9796ea) dumps
the output of every stage of both folders as above and compares them::

    repeat-check: synth of both builds identical, 380247 lines
    repeat-check: floorplan of both builds identical, 318076 lines
    repeat-check: scan of both builds identical, 318076 lines
    repeat-check: pdn of both builds identical, 531931 lines
    repeat-check: place of both builds identical, 597030 lines
    repeat-check: stitch of both builds identical, 643303 lines
    repeat-check: cts of both builds identical, 686091 lines
    repeat-check: groute of both builds identical, 1508156 lines
    repeat-check: detour of both builds identical, 1508156 lines
    repeat-check: droute of both builds identical, 3482853 lines
    repeat-check: eco of both builds identical, 3506193 lines
    repeat-check: resize of both builds identical, 3542105 lines
    repeat-check: final of both builds identical, 3542105 lines
    repeat-check: gds of both builds identical, 1017288 lines
    compare-builds: every stage identical

The target uses the dump and comparison of ``repeat-check``, whose fault
case (``repeat-check-fault``) fails on a moved cell as shown in section 5.
The placement, stitch and tree databases of both builds are also equal by
dump to those of the 538-row build of commit a1947aa and of the tree
trial that became commit b9796ea (*Route run 12*, section 3), so the
placement stage gave one result in three builds.

7 Not checked
=============

- Builds at other thread counts than the Makefile's were not compared.
- The placement stage still runs ``optimize_mirroring`` in the session of
  its multithreaded steps. Its builds agree (four on the RTL-freeze
  outline, three on the fixed outline), but nothing holds it to that.
- Builds on another machine or with another OpenROAD or Yosys build were
  not compared.
- The dump covers instances, ports, nets, wires, vias, patches, routing
  guides and special wires. It leaves out rows, tracks, blockages,
  properties and the database's own object ids, so two databases can
  differ in those with equal dumps. Every database of section 5 except
  the two tree databases before the fix was also equal byte for byte; the
  databases of section 6 were compared by dump alone.
