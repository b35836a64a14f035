# Ardara-MC

Ardara-MC is the reference picture manager and motion compensator of an H.264
1080i broadcast decoder, in IHP SG13G2 at 115 MHz. It takes macroblock commands
and in-band configuration packets on a 64-bit stream, builds the frame and field
reference lists, reads reference samples through its own two-way cache over a
64-bit AXI4 read port, interpolates them (six-tap luma, bilinear chroma),
applies weighted bi-prediction and streams 96-word predicted macroblocks on a
32-bit stream. It is one flat level, `ardara_mc`, with 12 SRAM macros.
The plan estimated about 32,000 cells. Trial synthesis at 4 interpolator
columns gave 54,325 cells less buffers (*Trial synthesis at 4 and 6 columns*)
and 53,382 on the frozen RTL (placement run 7), with most of the added area in
flip-flop tables that the estimate left out, so the planned size is corrected
to 53,382 (specification, section 7.2). The fill write stage of commit 5e32c19
brings it to 53,918 (route run 3), and the register-group gates of commit
721ad93 to 54,152 (route run 9), where sign-off counts 54,138 cells less
buffers and ties.

![Routed layout of route run 10b](runs/route_r10.png)

The picture shows route run 10b: the six data banks in the north, with the
chroma channel below the chroma row and the wider luma channel between luma
rows A and B, each filled by its aligner and interpolator. The tag RAMs lie
below the banks on the west, the list RAMs in the south-west and the output
RAMs in the south-east, with the cells shaded by density.

**Outline:** the outline is redrawn from the final cell area (specification,
section 7.2) and fixed at 538 rows of 5691 sites, a die of 2792.16 x 2094.12
um at 4:3. Route run 11, the confirmation run on the first redraw (539 rows
of 5701 sites), reached 52.51% utilization with its cells, and the fixed
outline was sized from them (52.70%) (*Route run 11*). Route run 12 is the
first layout on the fixed outline, `make signoff` in a fresh clone of commit
06a75d3 with an empty build folder (*Route run 12*). Its tree stage read
2.754 ns against the stage's ceiling of 2.77 ns, after the trunk rule of
commit b9796ea (a trunk buffer drives at most one buffer spacing of wire over
all its branches). Its final stage met setup (+0.130 ns), hold (+0.034 ns),
port-register skew (0.332 ns) and clock-pin slew (100.9 ps), but five
registers came out at 3.069 ns of insertion, over the 3.0 ns limit, because
the resize stage read stale arrivals and sized none of them. With that fixed
(commit b685dd7), the resize and final stages on route run 12's ECO database
(route run 12b, a scratch trial) read 2.961 ns, inside the limit and 11 ps
over the flow's target of 2.95 ns. No layout on the fixed outline has yet
been built from an empty folder at the commit with the fix.

**Status: route run 10b passes sign-off (sign-off run 10, SIGNOFF PASS).
Release 1.1 (commit f919b15, route run 8b) is the last release. Release 2.0
is not cut.** Route run 12's `make signoff` on the fixed outline ended with
30 steps passed and 3 failed: `make clock-report` (3.069 ns of insertion
against 3.0 ns), the clock-gate walk (672 registers, as listed) and the
sign-off run, whose only failed check was `record` (power 56.031 mW and
1,535 excepted endpoints against route runs 10b and 11; renewed since from
route run 12); `drc`, `lvs`, `slack` and `clocks` passed (*Route run 12*,
section 7). The release run on route run 10b (`signoff run --release -j 8`, commit 01fb6c5) also printed SIGNOFF PASS; the release is not cut until the integration note, which describes route run 8b, is brought to it.
Route run 10 is the whole flow from an empty build folder in a fresh clone,
on the RTL of commit 721ad93, which puts the per-bit cache tables behind
register-group gates of their own and lets the bank captures load only at a
read. Its placement shares tie cells, its clock tree sizes each leaf buffer
to its load, and its resize stage pads an early port register's clock,
sizes up the leaf buffer of a register over the insertion limit, buffers
weak drivers on long wires and delays the clock of a late register with
room after it (*Route run 10*). The `signoff run` inside `make signoff` at
commit 080d1aa printed
`SIGNOFF PASS ardara_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
`drc` with all 862 rules. The final database closes setup and hold in
both modes at every corner (+0.126 ns setup at the slow corner, +0.0019 ns
hold at the fast corner, the least margin of any release so far).
Utilization is 57.2% against 53%, and full-load power in
`make power-report` 52.7 mW against 70.0 mW on route run 8b. Of the
project's own checks, the clock-gate walk fails with 672 registers behind
their unit gate alone (row `clock_gates` of `signoff/pending`); every other
own check and every fault case passed in the same `make signoff`. The design
is one flat level, so the flat timing of `signoff run` is the main timing
run; no partition or separate flat-timing step exists.

**Rebuilds:** two builds of commit 06a75d3 from empty build folders in
fresh clones (route run 12 and a second one) agree at every stage from
synthesis to the GDS by canonical dump (`make compare-builds`,
*Repeatable stage builds*, section 6). The tree stage's mirroring step had
depended on the order of memory addresses after its multithreaded repairs
and now runs in a session of its own. `make repeat-check STAGE=name` builds
one stage twice and compares the databases. Builds of earlier commits, up to
d7498ae, were not repeatable: a clean rebuild of route run 10b's inputs gave
another layout, and only the build of route run 10b was signed off.

**RTL freeze:** the RTL is frozen at commit aa89ef0 (early first tag lookup),
with two changes since: the fill write stage of commit 5e32c19, for the long
fill paths of route run 2, and the register-group gates of commit 721ad93,
for the clock-gate walk of route run 8b.
Its coverage over the twelve testbench runs is 99.86% of lines and 98.46% of
branches (sign-off `coverage`, bar 90% each), and CI runs coverage from then
on. Two branches that the table gates make unreachable (the `else` of the
write enable inside the gated flag and LRU registers) are among the
uncovered ones. From this commit an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`. Route run 10b, sign-off run 10 and the own checks of its `make signoff` ran at commit 080d1aa (RTL of commit 721ad93), in a fresh clone whose build folder started empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bi-predicted 16x16 macroblock, all lines hit | at most 256 cycles | 178 cycles | bench `hit16`, sign-off run 10 (RTL of commit 721ad93) |
| Full load, bi-predicted 8x8, one line in three missing | at most 470 cycles | 434.3 cycles | bench `workload`, sign-off run 10 |
| Command acceptance to first bank word on a hit | at most 7 cycles | 7, with the first row in one line and over two lines | `make hit-latency` in `make signoff`, route run 10 checkout |
| Core clock 115 MHz, slow corner, 5% OCV | slack at least 0 at sign-off | +0.126 ns setup | sign-off run 10, route run 10b |
| Scan shift 25 MHz | slack at least 0 at sign-off | +17.531 ns setup | sign-off run 10, route run 10b |
| Hold, fast corner | slack at least 0 at sign-off | +0.0019 ns (scan link into `u_ref_cache.u_luma.read_job[51]`) | sign-off run 10, route run 10b |
| Core insertion delay | at most 3.0 ns, slow corner with derate | 2.890 ns on route run 10b (spread 1.536 ns against 1.8 ns); 3.069 ns on route run 12 (miss, spread 1.811 ns), 2.961 ns on route run 12b (spread 1.703 ns) | `make clock-report`, route runs 10b, 12 and 12b |
| Clock-pin slew | at most 150 ps, typical corner | 99.9 ps worst in sign-off; 79 ps (`axi_clk`) and 100 ps (`core_clk`) in `make clock-report` | sign-off run 10 and `make clock-report`, route run 10b |
| Static IR drop | at most 2% at 1.25 times full load (1.6% at full load) | 0.51% on VDD and on VSS at 1.25 times full load (`make ir-report`); 0.23% worst rail at full load in sign-off `ir`; route run 12: 0.64% on VDD and 0.56% on VSS at 1.25 times full load | `make ir-report` and sign-off run 10, route run 10b and route run 12 |
| Idle standard-cell power | at most 14% of full load | 2.3% (1.06 against 45.02 mW of cells, typical corner); 2.2% on route run 12 (1.046 mW of cells idle) | `make power-report`, route run 10b and route run 12 |
| Partial load (480i) power | at most 35% of full load, macros included | 14.4% (7.61 against 52.68 mW; macro share from the SRAM Liberty models, an estimate); 14.5% on route run 12 (8.05 against 55.35 mW) | `make power-report`, route run 10b and route run 12 |
| Utilization | 53% | 52.82% on the final layout of route run 12 on the fixed outline (1.735 mm2 of cells and 1.200 mm2 of macros over 5.555 mm2 of core); 57.2% on route run 10b (1.737 mm2 of cells over 5.132 mm2, miss); 52.51% on route run 11 | `make check-utilization`, route run 12; sign-off run 10, route run 10b |
| Cells | corrected to 53,382 synthesized less buffers (specification, section 7.2) | 54,138 less buffers and ties, 81,445 placed | sign-off run 10, route run 10b |
| Scan | 12 chains within 10% | 1,145 to 1,146 flops, 0.1% apart, one lockup latch | `make check-floorplan`, route run 10b |
| Scan shift through every chain | every chain flushes | all 12 chains flush | `make scan-shift`, route run 10b final netlist |
| Control outputs known after reset | none unknown | none unknown in 400 cycles | `make reset-x` (Icarus) in `make signoff`, route run 10 checkout |
| Coverage | 90% of lines and branches | 99.86% and 98.46% | sign-off run 10 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% and 90% (survivors 10, 13, 22, 28, 93 and 108; own checks catch all but 108) | sign-off run 10 |
| Every register behind a register-group gate below its unit gate | none behind the unit gate alone, synchronizers aside | 672 behind the unit gate alone (miss; 2,128 on route run 8b) | `make clock-gates`, route run 10b |
| Macros deselected whenever idle | no SRAM selected in an idle window | none selected in 4,974 (idle) and 8,802 (partial) window cycles, 12 macros; no enable set at the 18 clock gates in the same windows | `make macro-idle` in `make signoff`, route run 10 checkout |
| Port-register skew | within 0.5 ns of the mean, every corner | 0.490 ns (`store_luma_base64[322]`, late) at the slow corner; `axi_clk` 0.264 ns | sign-off run 10, route run 10b |
| SRAM output capacitance | at most 64 fF (Liberty) | none over, slow corner (sign-off `electrical`) | sign-off run 10, route run 10b |

The power and IR figures come from the idle, partial and workload runs of the
testbench on the final netlist with extracted parasitics, the power at the
typical corner and the IR drop at the slow corner. The macro share rests on
the SRAM Liberty models and is an estimate. The drop of both rails on route
run 10b is drawn in [runs/ir_r10.png](runs/ir_r10.png) (`make ir-map`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ardara_mc.sv` is the top |
| `tb/` | self-checking top-level testbench (`ardara_tb`), twelve runs |
| `tests/cases/` | command and expected files written by the reference model |
| `tests/unit/` | unit testbenches of the RTL units |
| `tests/latency/` | hit-latency harness |
| `tests/scan/` | scan-shift testbench of the final netlist |
| `tests/power/` | testbench wrapper that records activity for power |
| `model/` | Python reference model, case generator, Murphi protocol models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the hand-off views |
| `scripts/` | floorplan check, scan chains, clock, power and IR reports, IR picture, GDS streaming, layout picture, CI and sign-off steps |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface datasheet, unit interfaces, design review, integration notes |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), the IHP SG13G2 PDK at
`$PDK_ROOT` with its OpenRCX rules, the standard-cell Liberty of the installed OpenROAD flow's sg13g2 platform (`/opt/orfs/flow/platforms/ihp-sg13g2/lib`, the revision that sign-off times with; `CELL_LIB_DIR` names another folder),
Python 3 with pytest, and Rumur for the protocol models.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing its
packages. It runs the reference model's tests, `signoff run
signoff/ardara_mc.toml --only lock,design,bench,mutants,coverage`, the flow
through placement, `signoff run --early` on the placed database and the
floorplan check with its fault case.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, scan flop replacement, power grid, placement under `build/ardara_mc/` |
| `make gds` | the flow on to scan stitching, clock tree, global route, the detour stage, detailed routing, the ECO stage, the resize stage, the final database and the GDS |
| `make eco` | timing and electrical repair on the routed database, with incremental routing (part of `make gds` since route run 4) |
| `make resize` | gate sizing on the ECO stage's extracted route, with the changed nets routed again (part of `make gds` since route run 7) |
| `make final` | the final database and views, timed in each mode and at the typical corner, with the five figures of the flow's targets in `build/ardara_mc/final/margins.rpt` |
| `make signoff` | `make gds`, the hand-off views, the whole `signoff run` and every own check below with its fault case (hours, outside CI) |
| `make handoff` | LEF, Liberty of `func` at the slow, typical and fast corners and of `shift` at the slow and fast corners, SPEF, netlist, plain SDC of both modes and GDS in `build/ardara_mc/handoff/` |
| `make handoff-check` | reads the views back, compares the Liberty models' port timing with the flat analysis and the hand-off SDCs' slack in plain OpenSTA with the sign-off SDCs, each within 10 ps (`handoff-fault` must fail) |
| `make clock-gates` | walks every register's clock path on the final database; fails on a register behind no gate or its unit gate alone (`clock-gates-fault` must fail) |
| `make gate-enables` | clock-gating slack of every unit gate's enable at the slow corner |
| `make macro-idle` | the idle and partial runs with checkers bound into the SRAM models and the clock gates: no macro selected and no gate enable set in an idle window, and no gate output rising without its clock input (`macro-idle-fault`, `gate-idle-fault` and `gate-phase-fault` must fail) |
| `make scan-shift` | flushes a pattern through all twelve chains of the final netlist (`scan-shift-fault` must fail) |
| `make clock-report` | insertion delay and skew at every corner on the routed layout (`clock-report-fault` must fail) |
| `make power-report` | idle and partial-load power from testbench activity on the final netlist (`power-report-fault` must fail) |
| `make ir-report` | static IR drop per rail at 1.25 times full-load power (`ir-report-fault` must fail) |
| `make ir-map` | picture of the drop of both rails from the last `make ir-report` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models (outside CI) |
| `make hit-latency` | measures the hit latency (`hit-latency-fault` must fail) |
| `make reset-x` | four-state reset simulation in Icarus (`reset-x-fault` must fail) |
| `make reset-async` | asserts each reset with both clocks stopped and checks in Icarus that its domain's synchronizers, valid flags and crossing state clear at once (`reset-async-fault`, with two resets removed from copies of the RTL, must fail) |
| `make victim-choice` | all twelve testbench runs with a checker bound into both lookup pipelines: no compare finds the LRU way of its set locked and the other way free (`victim-choice-fault`, with the chroma LRU writes held off, must fail) |
| `make check-floorplan` | holds the placement to the floorplan and scan targets, the die to 2796.96 x 2097.90 um at 4:3 (`check-floorplan-fault`, with a bank moved and with the RTL-freeze outline, must fail) |
| `make check-utilization` | holds the standard cells and macros of the final database to 52.5 to 53.5% of the core (`check-utilization-fault`, the final database at the RTL-freeze outline, must fail) |
| `make repeat-check STAGE=name` | builds one stage twice from the build's input database under `repeat/` and compares the two databases by dump (`repeat-check-fault`, with one cell moved, must fail) |

`build/` is a link to a folder under `/var/cache` in a working checkout and a
plain folder in CI. Every result is rebuilt from the committed files.
