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
to 53,382 (specification, section 7.2).

![Routed layout of route run 2](runs/route_r2.png)

The picture shows route run 2: the six data banks in the north, the tag RAMs
below them on the west, the list RAMs in the south-west and the output RAMs in
the south-east, with the cells shaded by density. The chroma units fill the
fence in the east side channel beside the chroma row.

**Status: not signed off.** The design is routed to GDS twice. The whole
sign-off run on route run 1 is recorded in *Sign-off run 1*, and sign-off run 2
on route run 2 ran every check but `drc`, for lack of time in the session
(`runs/`). Setup, hold, slew, capacitance, clock slew and the insertion delay
miss there. Every miss stands in `signoff/pending` with its figure. The design is
one flat level, so the flat timing of `signoff run` is the main timing run; no
partition or separate flat-timing step exists.

**RTL freeze:** the RTL is frozen at commit aa89ef0 (early first tag lookup).
Its coverage over the twelve testbench runs is 99.86% of lines and 98.66% of
branches (sign-off `coverage`, bar 90% each), and CI runs coverage from then
on. From this commit an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bi-predicted 16x16 macroblock, all lines hit | at most 256 cycles | 178 cycles | bench `hit16`, commit aa89ef0 |
| Full load, bi-predicted 8x8, one line in three missing | at most 470 cycles | 431.7 cycles | bench `workload`, commit aa89ef0 |
| Command acceptance to first bank word on a hit | at most 7 cycles | 7, with the first row in one line and over two lines | `make hit-latency`, commit aa89ef0 |
| Core clock 115 MHz, slow corner, 5% OCV | slack at least 0 at sign-off | -2.88 ns (miss: chroma miss queue to bank address) | sign-off run 2 |
| Hold, fast corner | slack at least 0 at sign-off | -0.043 ns (miss: one scan link) | sign-off run 2 |
| Core insertion delay | at most 3.0 ns, slow corner with derate | 3.70 ns on the routed layout (miss) | `make clock-report`, route run 2 |
| Static IR drop | at most 2% at 1.25 times full load (1.6% at full load) | 0.71% on VDD and 0.69% on VSS at 1.25 times full load (`make ir-report`); 0.31% worst rail in sign-off `ir` | `make ir-report` and sign-off run 2, route run 2 |
| Idle standard-cell power | at most 14% of full load | 4.4% (2.83 against 64.24 mW, typical corner) | `make power-report`, route run 2 |
| Partial load (480i) power | at most 35% of full load, macros included | 17.5% (12.70 against 72.74 mW; macro share from the SRAM Liberty models, an estimate) | `make power-report`, route run 2 |
| Utilization | 53% | 52.9% planned | placement run 7 |
| Cells | about 32,000 placed | 53,382 synthesized less buffers (miss) | placement run 7 |
| Scan | 12 chains within 10% | 12 stitched, 784 to 1,178 flops, 33.4% apart (miss) | placement run 7 |
| Scan shift through every chain | every chain flushes | all 12 chains flush | `make scan-shift`, route run 2 final netlist |
| Control outputs known after reset | none unknown | none unknown in 400 cycles | `make reset-x` (Icarus) |
| Coverage | 90% of lines and branches | 99.86% and 98.66% | sign-off `coverage`, commit aa89ef0 |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 80% | sign-off `mutants`, commit aa89ef0 |

The power and IR figures come from the idle, partial and workload runs of the
testbench on the final netlist with extracted parasitics, at the typical
corner. The macro share rests on the SRAM Liberty models and is an estimate.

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
| `scripts/` | floorplan check, scan chains, clock, power and IR reports, GDS streaming, layout picture, CI and sign-off steps |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface datasheet, unit interfaces, design review, integration notes |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), the IHP SG13G2 PDK at
`$PDK_ROOT` with its OpenRCX rules, the OpenRCX rules of the installed OpenROAD flow's sg13g2 platform (final and ECO stages),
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
| `make gds` | the flow on to scan stitching, clock tree, global and detailed routing, the final database and the GDS |
| `make eco` | timing and electrical repair on the routed database, with incremental routing; not yet chained to the final database and not yet run to the end |
| `make signoff` | `make gds`, the hand-off views, the whole `signoff run` and every own check below with its fault case (hours, outside CI; not yet run whole from a clean checkout) |
| `make handoff` | LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC and GDS in `build/ardara_mc/handoff/` |
| `make scan-shift` | flushes a pattern through all twelve chains of the final netlist (`scan-shift-fault` must fail) |
| `make clock-report` | insertion delay and skew at every corner on the routed layout (`clock-report-fault` must fail) |
| `make power-report` | idle and partial-load power from testbench activity on the final netlist (`power-report-fault` must fail) |
| `make ir-report` | static IR drop per rail at 1.25 times full-load power (`ir-report-fault` must fail) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models (outside CI) |
| `make hit-latency` | measures the hit latency (`hit-latency-fault` must fail) |
| `make reset-x` | four-state reset simulation in Icarus (`reset-x-fault` must fail) |
| `make check-floorplan` | holds the placement to the floorplan and scan targets (`check-floorplan-fault` must fail) |

`build/` is a link to a folder under `/var/cache` in a working checkout and a
plain folder in CI. Every result is rebuilt from the committed files.
