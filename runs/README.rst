==============
Ardara-MC runs
==============

1 Run table
===========

Each run that decided something is listed below with the stage it reached.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 3% setup
uncertainty. Runs 1 to 7 and 10 use placement parasitics with ideal clocks, and runs 8, 9,
11, 12, 13, 15 and 16 give sign-off's figures on the extracted layout (hold at the fast corner,
overflow at global route, DRC from the router). Run 13 is run 12's
detailed route with a new ECO stage, and run 14 a rebuild of the whole flow
from a clean checkout, whose figures are those of its final stage. Run 15
is run 12's detailed route with the ECO stage of commit afdb471, and run 16
the whole flow from a clean clone with the wire-length limit and the resize
stage. Run 17 is run 16's detailed route with the ECO stage of commit
81fe348, whose figures are those of its final stage, and run 18 the whole
flow from an empty build folder with the clock-pin buffers of the resize
stage, with sign-off's figures from its release run. Run 19 is the whole
flow on the RTL of commit 721ad93 in a working build folder, with
sign-off's figures from sign-off run 9 (*Route run 9*). Run 20 is the
whole flow from an empty build folder in a fresh clone with the resize
stage of commit 080d1aa (route run 10b), with sign-off's figures from
sign-off run 10 (hold +0.0019 ns). Run 21 is route run 11, the
confirmation run of the redrawn outline, whose figures are those of its
final stage; its tree stage was refused at 2.814 ns and taken on by hand,
and its sign-off failed ``electrical`` on one SRAM input pin. Route run
10c, the resize and final stages of commit ed611f6 on route run 10's ECO
database, is described in the specification, section 9.8. Run 22 is
route run 12, ``make signoff`` in a fresh clone of commit 06a75d3 with an
empty build folder, the first layout on the fixed outline, whose figures
are those of its final stage; a second build of the same commit agreed
with it at every stage. Run 23 is route run 12b, the resize and final
stages of commit b685dd7 on route run 12's ECO database in a scratch
folder. Run 24 is route run 13, the release build of release 2.0, ``make
signoff`` in a fresh clone of commit 3d9d769 with an empty build folder,
identical to route run 12b by canonical dump; its figures are those of its
final stage. Run 25 is route run 12c, the resize and final stages of commit
2e5fc85 on route run 12's ECO database in a scratch folder. Run 26 is
route run 14, ``make signoff`` in a fresh clone of commit 9630335 (the
three-slot cache on the outline of 541 rows), which stopped at the tree
stage; its figures are those of the refused tree on placement parasitics.
Run 27 is route run 15, ``make signoff`` in a fresh clone of commit 8269902
with an empty build folder, which stopped in the resize stage; its figures
are those of the ECO stage on its extraction. Run 28 is route run 15b,
the resize and later stages of commit a5cb99b on route run 15's ECO
database in its build folder; its figures are those of its final stage.
Run 29 is route run 16, ``make signoff`` in a fresh clone of commit
7d38e1b with synthesis to the tree stage taken from route run 15's build
folder; its figures are those of its final stage.
Run 30 is route run 17, ``make signoff`` in a fresh clone of commit
5f7d8f4 on a copy of route run 16's build folder, which reran the resize
stage and every later step; its figures are those of its final stage, and
its ``signoff run`` printed SIGNOFF PASS.
Run 31 is route run 18, the release build of release 3.0, ``make signoff``
in a fresh clone of commit 331ef6e with an empty build folder, identical
to route run 17 by canonical dump at every stage; its figures are those of
its final stage.
Run 32 is route run 19, ``make gds`` in a working checkout with the
antenna diodes of commit abaea68, the TopMetal2 rings of commit 75865ff and
the detour stage of commit 71b4ed8, from an empty build folder; its figures
are those of its final stage, and it has had no sign-off run.
n/r is not recorded.

=====  ===========  ==============  ==========  =========  =====  ========  =====  ==========================  ============
Run    Stage        RTL commit      WNS (ns)    TNS (ns)   Hold   Overflow  DRC    Area (placed cells, um2)    Record
=====  ===========  ==============  ==========  =========  =====  ========  =====  ==========================  ============
1      placement    f5d4cad + work  -8.921      -5519.8    n/a    n/a       n/a    not recorded                run 1 record
2      placement    72877ed + work  -1.709      -25.2      n/a    n/a       n/a    70,448 cells, util. 52%     run 2 record
3      placement    e4538d1         -3.233      -12.1      n/a    n/a       n/a    68,427 cells, util. 52%     run 3 record
4      placement    5aa5963         -0.641      -24.4      n/a    n/a       n/a    68,782 cells, util. 52%     run 4 record
5      placement    5aa5963         -0.121      -0.2       n/a    n/a       n/a    68,699 cells, util. 52%     run 5 record
6      placement    1b582f7         -0.016      -0.016     n/a    n/a       n/a    68,285 cells, util. 52%     run 6 record
7      stitch       aa89ef0         -0.400      n/r        n/a    n/a       n/a    n/r                         run 7 record
8      routed, GDS  aa89ef0         -4.038      -410.9     -0.29  0         0      see sign-off run 1          route run 1
                                                                                                               record
9      routed, GDS  aa89ef0         -2.884      -528.5     -0.04  0         0      see sign-off run 2          route run 2
                                                                                                               record
10     placement    aa89ef0         -0.084      n/r        n/a    n/a       n/a    util. 51.8% placed          run 8 record
11     routed, GDS  5e32c19         -5.283      -684.2     -0.17  0         0      84,978 cells, util. 58.7%   route run 3
                                                                                                               record
12     routed, GDS  5e32c19         +0.262      0.0        +0.04  0         0      82,430 cells, util. 58.2%   route run 4
                                                                                                               record
13     routed, GDS  5e32c19         +0.131      0.0        +0.04  0         0      see sign-off run 5          route run 5
                                                                                                               record
14     routed, GDS  5e32c19         -1.241      -276.1     +0.04  0         0      n/r                         route run 5
                                                                                                               record,
                                                                                                               section 5
15     routed, GDS  5e32c19         +0.170      0.0        +0.04  0         0      82,465 cells, util. 58.2%   route run 6
                                                                                                               record
16     routed, GDS  5e32c19         +0.031      0.0        +0.04  0         0      85,260 cells, util. 59.5%   route run 7
                                                                                                               record
17     routed, GDS  5e32c19         +0.034      0.0        +0.04  0         0      n/r                         route run 8
                                                                                                               record
18     routed, GDS  5e32c19         +0.036      0.0        +0.04  0         0      85,261 cells, util. 59.5%   route run 8
                                                                                                               record
19     routed, GDS  721ad93         +0.122      0.0        +0.03  0         0      81,427 cells, util. 57.2%   route run 9
                                                                                                               record
20     routed, GDS  721ad93         +0.126      0.0        +0.00  0         0      81,445 cells, util. 57.2%   route run 10
                                                                                                               record
21     routed, GDS  721ad93         +0.112      0.0        +0.05  0         0      81,278 cells, util. 52.5%   route run 11
                                                                                                               record
22     routed, GDS  721ad93         +0.130      0.0        +0.03  0         0      see route run 12 record     route run 12
                                                                                                               record
23     final        721ad93         +0.130      0.0        +0.03  n/a       0      see route run 12 record     route run 12
                                                                                                               record,
                                                                                                               section 5
24     routed, GDS  721ad93         +0.130      0.0        +0.03  0         0      see release 2.0 record      release 2.0
                                                                                                               record
25     final        721ad93         +0.130      0.0        +0.03  n/a       0      see release 2.0 record      release 2.0
                                                                                                               record,
                                                                                                               section 5
26     tree         9630335         -0.605      -12.287    -0.04  n/a       n/a    n/r                         route run 14
                                                                                                               record
27     ECO          8269902         -0.822      -167.031   -0.00  0         0      n/r                         route run 15
                                                                                                               record
28     final        a5cb99b         -0.568      -9.464     +0.05  n/a       0      1.814 mm2, util. 53.66%     route run 15
                                                                                                               record
29     final        7d38e1b         -0.051      -0.094     +0.06  0         0      1.784 mm2, util. 53.11%     route run 16
                                                                                                               record
30     final        5f7d8f4         +0.093      0.000      +0.06  0         0      1.784 mm2, util. 53.12%     route run 17
                                                                                                               record
31     final        331ef6e         +0.093      0.000      +0.06  0         0      1.784 mm2, util. 53.12%     release 3.0
                                                                                                               record
32     final        71b4ed8         +0.012      0.000      +0.06  0         0      n/r                         route run 19
                                                                                                               record
=====  ===========  ==============  ==========  =========  =====  ========  =====  ==========================  ============

Runs 1 and 2 used the working tree while the cache RTL was still being
written, so their RTL is the commit named plus uncommitted cache files. The
utilization is that of ``report_design_area`` (cells and macros over the core).

2 Synthesis
===========

The trial synthesis at 4 and 6 interpolator columns is recorded in *Trial
synthesis at 4 and 6 columns*.

3 Other records
===============

- *Route run 19*: the run of this table's row 32, ``make gds`` with the
  antenna diodes and the TopMetal2 rings 5 um apart, its ``make
  check-antenna`` and the kit's TopMetal tables on its GDS;
  ``route_r19.png`` is its final layout.
- *Release 3.0: route run 18*: the run of this table's row 31, its ``make
  signoff``, its release run and the release run on route run 17, with
  the comparison of its stages with route run 17; ``release_r18.png`` is
  its layout and ``ir_r18.png`` its static IR drop at 1.25 times full
  load.
- *Route run 17*: the run of this table's row 30, ``make signoff`` with
  the resize stage of commit 5f7d8f4, and its sign-off run 17 (SIGNOFF
  PASS); ``route_r17.png`` is its final layout.
- *Route run 16*: the run of this table's row 29, ``make signoff`` with
  the routing-stage changes of commits 420a8c0 to 7d38e1b, and the
  trials of those stages before it; ``route_r16.png`` is its final
  layout.
- *Route run 15*: the run of this table's row 27, stopped in the resize
  stage, with the tree-stage trials on the stitched database that decided
  commit 8269902, and of row 28 (route run 15b); ``route_r15.png`` is
  route run 15b's final layout.
- *Route run 14*: the run of this table's row 26, stopped at the tree
  stage, its synthesis and the trials of the tree stage on its stitched
  database; ``route_r14.png`` is its placement at the tree stage.

- *Release 2.0: route run 13*: the run of this table's row 24, its ``make
  signoff`` and its release run, with the comparison of its stages with
  route runs 12 and 12b and the trial of row 25; ``release_r13.png`` is
  its layout and ``ir_r13.png`` its static IR drop at 1.25 times full load.
- *Route run 12*: the runs of this table's rows 22 and 23, the first
  layout on the fixed outline, with the tree-stage trials of the new trunk
  rule, its ``make signoff`` and the resize stage's fix;
  ``route_r12.png`` is its layout and ``ir_r12.png`` its static IR drop at
  1.25 times full load.
- *Route run 11*: the run of this table's row 21, the confirmation run of
  the redrawn outline, with its tree-stage trials and its ``signoff run``;
  ``route_r11.png`` is its layout and ``ir_r11.png`` its static IR drop at
  1.25 times full load.
- *Hand-off views of route run 10b*: plain hand-off SDCs and ``shift``
  models written from route run 10b and read back, with the fault test.
- *Repeatable stage builds*: why route runs 9 and 10 differ from the tree
  stage on (the mirroring step), its fix, each stage built again from
  one input database and compared by dump (``make repeat-check``), and two
  whole builds from empty folders compared (``make compare-builds``).
- *Route run 10*: the run of this table's row 20 (route run 10b) and its
  ``make signoff`` (sign-off run 10, SIGNOFF PASS); ``route_r10.png`` is
  its layout and ``ir_r10.png`` its static IR drop at 1.25 times full load.
- *Surviving mutants of sign-off run 9*: the checks written for mutants
  10, 13 and 108, and their runs with each mutation applied.
- *Route run 9*: the run of this table's row 19 and its ``make signoff``
  (sign-off run 9); ``route_r9.png`` is its layout.
- ``ir_r9.png``: the static IR drop of both rails on route run 9 at 1.25
  times full load, drawn by ``make ir-map`` as ``ir_r5.png`` below.
- *Route run 8* and *Release 1.1: route run 8*: the runs of this table's
  rows 17 (route run 8a) and 18 (route run 8b), the ``make signoff`` and
  the release run of route run 8b; ``route_r8.png`` is the layout of route
  run 8b.
- ``ir_r8.png``: the static IR drop of both rails on route run 8b at 1.25
  times full load, drawn by ``make ir-map`` as ``ir_r5.png`` below.
- *Route run 7* and *Release 1.0: route run 7*: the run of this table's
  row 16, its ``make signoff`` and its release run; ``route_r7.png`` is its
  layout.
- *Route run 6*: the run of this table's row 15, with its sign-off run.
- *Route run 5* and *Sign-off run 5: route run 5*: the run of this table's
  row 13 and its sign-off.
- ``ir_r7.png``: the static IR drop of both rails on route run 7 at 1.25
  times full load, drawn by ``make ir-map`` as ``ir_r5.png`` below.
- ``ir_r5.png``: the static IR drop of both rails on route run 5 at 1.25
  times full load, drawn by ``make ir-map`` (VDD left, VSS right, blue at no
  drop to red at 7.9 mV, white where no cell pin lies).
- *Route run 4* and *Sign-off run 4: route run 4*: the run of this table's
  row 12 and its sign-off.
- *Clock gates of route run 3*: the clock-gate walk, the unit gate enables
  and the SRAM idle check.
- *Hand-off views of route run 3*: the views read back against the flat
  analysis.
