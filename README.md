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

![Routed layout of route run 18, release 3.0](runs/release_r18.png)

The picture shows route run 18, the layout of release 3.0: the six data
banks in the north, with the chroma channel below the chroma row and the
wider luma channel between luma rows A and B, each filled by its aligner and
interpolator. The tag RAMs lie below the banks on the west, the list RAMs in
the south-west and the output RAMs in the south-east, with the cells shaded
by density.

**Status: release 3.0 (commit 331ef6e, route run 18) gets SIGNOFF PASS from
the `signoff` command and is not signed off. Two of the project's own
checks fail on it as listed misses: `make clock-gates` (544 registers
behind their unit gate alone, row `clock_gates` of `signoff/pending`) and
`make hit-latency` (8 cycles when row 0 of the first strip spans two cache
lines, against at most 7, row `hit_latency`). Release 2.0 (commit 3d9d769,
route run 13), on an earlier outline, also got SIGNOFF PASS and is not
signed off for the same two misses.** The GDS of release 3.0 also breaks
two of the kit's rules that the `signoff` command does not show, an
antenna rule on three SRAM inputs and TopMetal2 spacing between the power
rings (*Known issues*, below).

The flow of this checkout adds antenna diodes beside the SRAMs and moves
the TopMetal2 rings 5 um apart. Its layout, route run 19 (`make gds`,
*Route run 19*), passes `make check-antenna` (highest ratio 201.0, within
the 220 that may stand; none at or over 200 at an SRAM pin) and the kit's
TopMetal1 and TopMetal2 DRC tables, but misses the flow's setup
target (+0.012 ns against +0.087 ns) and has five fanout misses and one
SRAM output over its capacitance limit, all from the diodes. `make
signoff` has not run on it, and it is no release.

Route run 18 is `make signoff` in a fresh clone of commit 331ef6e with an
empty build folder, and the release run is `signoff run --release -j 4` on
the same build (*Release 3.0: route run 18*). The release run printed `SIGNOFF PASS ardara_mc:
30 passed; not applicable: frozen, rebuilt, levels, faults`, with `lock`
and `record` among the passed checks and the 590 main rules of the DRC deck. Every stage
of route run 18, from synthesis to the GDS, is identical by canonical dump
to route run 17 (*Route run 17*), whose `signoff run` printed SIGNOFF
PASS with all 862 rules of the DRC deck. The final layout meets the
flow's five closure targets (specification, section 9.8): setup +0.093 ns,
hold +0.061 ns, port registers within 0.356 ns of their clock's mean, core
insertion 2.747 ns and clock-pin slew 87.2 ps. The design is one flat
level, so the flat timing of `signoff run` is the main timing run; no
partition or separate flat-timing step exists.

Since release 2.0 the RTL has two repairs, and the outline is redrawn for
them. Commit b0c1e8e reads a luma row of a picture one macroblock wide from
beat 0 with every bank at the limit, where the strip plan had underflowed
(testbench run `narrow`). Commit 8caf653 gives the reference cache three job
slots of lookahead, which keeps the read port busy when the misses of a
partition come in whole new windows (testbench runs `window_load_*`), and
takes the plane base of a miss from the frame-store table when it is sent.
The three-slot RTL adds 3.0% to the synthesized cells, so commit 973b6e3
redraws the outline. The flow changes in the tree stage, which clones group
gates at their registers (commit 8269902), in the routing stages, which
keep the global-route repair from stringing rebuffer chains (commits
420a8c0 to 7d38e1b), and in the resize stage, which delays the clock of a
late capture register by up to three delay cells (commit 5f7d8f4). Route
runs 14 to 17 record the runs between the two releases.

**Outline:** the outline is sized for 53% at 1.47 times the synthesized cells
(specification, section 7.2) and drawn at 541 rows of 5722 sites, a die of
2807.04 x 2105.46 um at 4:3 (1.3332), which plans 53.30% with the cells of
this RTL. The placement of route run 14 passed `make check-floorplan` on it,
and the final layout of route run 18 fills 53.12% of its core (`make
check-utilization`).
Release 2.0 and the earlier layouts lie on earlier outlines: route run 13
on 538 rows of 5691 sites (52.82% in `make check-utilization`), route run
11, the confirmation run of the first redraw, on 539 rows of 5701 sites.

**Rebuilds:** route run 18, built from an empty folder, is identical to
route run 17 at every stage from synthesis to the GDS by canonical dump
(`make compare-stage`, *Release 3.0: route run 18*, section 2). Two builds
of commit 06a75d3 from empty build folders in fresh clones (route run 12
and a second one) agreed at every stage in the same way (`make
compare-builds`, *Repeatable stage builds*, section 6). `make repeat-check
STAGE=name` builds one stage twice and compares the databases.

**RTL:** the RTL was frozen at commit aa89ef0 (early first tag lookup). It
has changed since for the fill write stage (5e32c19), the register-group
gates (721ad93), the narrow-picture strip plan (b0c1e8e) and the three job
slots (8caf653), each for a report or a failing test. Coverage over the
twelve sign-off runs and the extra bench (below) is 99.9% of lines and
98.3% of branches by the twelve runs alone (sign-off `coverage`, bar 90%
each).

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`. Route run 18 is the release build of release 3.0: `make signoff` (its own checks and sign-off run 18) in a fresh clone of commit 331ef6e whose build folder started empty, and the release run on the same build (*Release 3.0: route run 18*). The RTL of this checkout is that of release 3.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bi-predicted 16x16 macroblock, all lines hit | at most 256 cycles | 178 cycles | bench `hit16`, release run, route run 18 |
| Full load, bi-predicted 8x8, one line in three missing | at most 470 cycles | 389.1 cycles (`workload`); at most 431.8 with the misses in whole windows, at 4 and 6 columns, burst or interleaved read data, and 468.2 at 48 `axi_clk` cycles of read latency (`window_load` runs) | bench `workload`, release run, route run 18; `make bench-extra`, this checkout |
| From a command's acceptance to its first reference word out of a data bank on a hit | at most 7 cycles | 7 with the first row in one line, 8 over two lines (miss, row `hit_latency` of `signoff/pending`) | `make hit-latency`, route run 18 |
| Core clock 115 MHz, slow corner, 5% OCV | slack at least 0 at sign-off | +0.0927 ns setup (flow target +0.087 ns) | release run, route run 18 |
| Scan shift 25 MHz | slack at least 0 at sign-off | +17.865 ns setup | release run, route run 18 |
| Hold, fast corner | slack at least 0 at sign-off | +0.061 ns, both modes (flow target +0.020 ns) | release run, route run 18 |
| Core insertion delay | at most 3.0 ns, slow corner with derate | 2.747 ns (`u_list_builder.write_weights[24]`; flow target 2.95 ns), register spread 1.647 ns against 1.8 ns | `make clock-report`, route run 18 |
| Clock-pin slew | at most 150 ps, typical corner | 87.2 ps worst in sign-off; 85 ps (`axi_clk`) and 87 ps (`core_clk`) in `make clock-report` | release run and `make clock-report`, route run 18 |
| Port-register skew | within 0.5 ns of the mean, every corner | 0.356 ns (`u_cmd_in.ready_q`, early) at the slow corner; `axi_clk` 0.287 ns (flow target 0.45 ns) | release run, route run 18 |
| Static IR drop | at most 2% at 1.25 times full load (1.6% at full load) | 0.64% on VDD and 0.62% on VSS at 1.25 times full load (`make ir-report`); 0.28% (VDD) and 0.27% (VSS) at full load in sign-off `ir` | `make ir-report` and release run, route run 18 |
| Idle standard-cell power | at most 14% of full load | 2.3% (1.28 against 55.25 mW of cells, typical corner) | `make power-report`, route run 18 |
| Partial load (480i) power | at most 35% of full load, macros included | 13.4% (8.65 against 64.60 mW; macro share from the SRAM Liberty models, an estimate) | `make power-report`, route run 18 |
| Utilization | 53% | 53.12% (1.784 mm2 of cells and 1.200 mm2 of macros over 5.617 mm2 of core); 53.17% in sign-off `placement` | `make check-utilization` and release run, route run 18 |
| Cells | corrected to 53,382 synthesized less buffers (specification, section 7.2) | 56,755 synthesized less buffers; 56,741 less buffers and ties and 85,774 placed in sign-off | `make synth` and release run, route run 18 |
| Scan | 12 chains within 10% | 1,190 to 1,191 flops, 0.1% apart, one lockup latch | `make check-floorplan`, route run 18 |
| Scan shift through every chain | every chain flushes | all 12 chains flush | `make scan-shift`, route run 18 final netlist |
| Control outputs known after reset | none unknown | none unknown in 400 cycles | `make reset-x` (Icarus), route run 18 |
| Coverage | 90% of lines and branches | 99.86% and 98.30% by the twelve runs | release run, route run 18 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% and 85% by the twelve runs alone, 86.7% and 90% with the extra bench (survivors 11, 13, 21, 27, 93, 106 and 108 of the twelve runs; the extra bench catches 106) | release run, route run 18; sign-off `mutants` with the extra bench, this checkout |
| Every register behind a register-group gate below its unit gate | none behind the unit gate alone, synchronizers aside | 544 behind the unit gate alone (miss) | `make clock-gates`, route run 18 |
| Macros deselected whenever idle | no SRAM selected in an idle window | none selected in 4,974 (idle) and 8,918 (partial) window cycles, 12 macros; no enable set at the 18 clock gates in the same windows | `make macro-idle`, route run 18 |
| SRAM output capacitance | at most 64 fF (Liberty) | 61.72 fF worst, slow corner (sign-off `electrical`) | release run, route run 18 |

The power and IR figures come from the idle, partial and workload runs of the
testbench on the final netlist with extracted parasitics, the power at the
typical corner and the IR drop at the slow corner. The macro share rests on
the SRAM Liberty models and is an estimate. The drop of both rails on route
run 18 is drawn in [runs/ir_r18.png](runs/ir_r18.png) (`make ir-map`).

## Known issues

The first two break the kit's rules in the GDS of release 3.0, and the
`signoff` command does not show them. The others are misses of route run
19, the layout of this checkout's flow, on which no `signoff run` has run.

| Item | Layout | Figure | Where it stands |
|---|---|---|---|
| antenna: metal area, summed up the layers, over gate area, with a driver or diode counted only from the metal that joins it | release 3.0 (route run 18) | `u_ref_cache.u_tag_chroma.u_macro/A_ADDR[6]` 253, `u_ref_cache.u_bank_chroma1.u_macro/A_ADDR[0]` 244, `u_list_builder.u_list1.u_macro/A_ADDR[1]` 239, against 200 (up to 220 may stand) | found on the release 3.0 GDS by the edited antenna deck that `make check-antenna` runs; not measured again here, since that GDS was not rebuilt in this checkout. Route run 19 passes `make check-antenna`, highest ratio 201.0 at a clock-gate clone, none at or over 200 at an SRAM pin |
| `ardara_mc:drc:rule/TM2.bR` | release 3.0 (route run 18) | 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1403.52, 14.24) and (1403.52, 2091.22): the TopMetal2 VDD and VSS rings, 10 um wide, 4 um apart on the south and north edges | the power-grid stage now sets the rings 5 um apart; route run 19 passes the kit's TopMetal2 table (TM2.bR included) |
| Diode beside every SRAM input and SRAM-driven gate | route run 19 | 47 of 3,582 without a diode within 30 um after the resize stage | the diode placer leaves them; the cause was not analysed |
| Fanout limit of 8 | route run 19 | 5 buffers driving 9 or 10 loads, 1 to 3 of them diodes (`fanout27064/X` 10) | the diodes count as loads; the repairs after detailed routing leave them |
| SRAM output capacitance, at most 0.06 pF (Liberty) | route run 19 | `u_ref_cache.u_bank_luma0.u_macro/A_DOUT[44]` 0.07 pF, with one buffer and 4 diodes on its net | the net has one gate and 4 diodes: diodes that later stages add stay beside the earlier ones |
| Setup against the flow's target of +0.087 ns | route run 19 | +0.012 ns (`u_ref_cache.u_chroma.u_reader.ahead_plan[5]_reg/D`) | positive, below the flow's target |

Release 3.0 stays the latest release, with these faults; route run 19 has
had no `signoff run` and no own checks other than `make check-antenna`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ardara_mc.sv` is the top |
| `tb/` | self-checking top-level testbench (`ardara_tb`): the twelve sign-off runs and the runs of `tests/extra/runs.txt` |
| `tests/cases/` | command and expected files written by the reference model |
| `tests/unit/` | unit testbenches of the RTL units |
| `tests/extra/` | the testbench runs beyond the twelve of sign-off (`runs.txt`) |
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

The project needs the installed `signoff` command (the project's sign-off; the
design is signed off when it gives SIGNOFF PASS and the own checks of
`make signoff` pass), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout (`klayout -b`) and its Python module (`$PYTHON_EXE`), the IHP SG13G2 PDK at
`$PDK_ROOT` with its OpenRCX rules and its KLayout antenna deck, the standard-cell Liberty of the installed OpenROAD flow's sg13g2 platform (`/opt/orfs/flow/platforms/ihp-sg13g2/lib`, the revision that sign-off times with; `CELL_LIB_DIR` names another folder),
Python 3 with pytest, and Rumur for the protocol models.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing its
packages. It runs the reference model's tests, `signoff run
signoff/ardara_mc.toml --only lock,design,bench,mutants,coverage`, `make
bench-extra`, `make unit` with its fault case, the antenna check's fault
case (`make check-antenna-fault`), the flow through placement, `signoff run --early` on the placed database and the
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
| `make check-antenna` | antenna ratios on the final GDS with the SRAMs' own metal and gates, by the kit's antenna deck edited at run time so that a driver or diode counts on a layer only when the metal up to that layer joins it; fails on a cumulative metal ratio over 220 (the deck's 200 plus 10%) or any other item (about half an hour; `check-antenna-fault`, an input on a bare Metal1 plate, must fail) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models (outside CI) |
| `make hit-latency` | measures the hit latency (`hit-latency-fault` must fail) |
| `make bench-extra` | builds the testbench at 4 and 6 columns and runs every line of `tests/extra/runs.txt` (`narrow`, the `window_load` runs burst by burst, interleaved and at 48 `axi_clk` cycles of read latency), each to `BENCH PASS` |
| `make unit` | builds and runs the unit testbenches of `tests/unit/`, those with a column parameter at 4 and 6 columns and the randomized ones at four seeds, and fails on any run that does not end in its own pass line (`unit-fault`, with a mapper that ignores `chroma_job_ready` and a cache given the wrong plane base, must fail) |
| `make reset-x` | four-state reset simulation in Icarus (`reset-x-fault` must fail) |
| `make reset-async` | asserts each reset with both clocks stopped and checks in Icarus that its domain's synchronizers, valid flags and crossing state clear at once (`reset-async-fault`, with two resets removed from copies of the RTL, must fail) |
| `make victim-choice` | all twelve testbench runs with a checker bound into both lookup pipelines: no compare finds the LRU way of its set locked and the other way free (`victim-choice-fault`, with the chroma LRU writes held off, must fail) |
| `make check-floorplan` | holds the placement to the floorplan and scan targets, the die to 2807.04 x 2105.46 um at 4:3 (`check-floorplan-fault`, with a bank moved and with the RTL-freeze outline, must fail) |
| `make check-utilization` | holds the standard cells and macros of the final database to 52.5 to 53.5% of the core (`check-utilization-fault`, the final database at the RTL-freeze outline, must fail) |
| `make repeat-check STAGE=name` | builds one stage twice from the build's input database under `repeat/` and compares the two databases by dump (`repeat-check-fault`, with one cell moved, must fail) |

`build/` is a link to a folder under `/var/cache` in a working checkout and a
plain folder in CI. Every result is rebuilt from the committed files.
