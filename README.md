# Ardara-MC

Ardara-MC is the reference picture manager and motion compensator of an H.264
1080i broadcast decoder, in IHP SG13G2 at 115 MHz. It takes macroblock commands
and in-band configuration packets on a 64-bit stream, builds the frame and field
reference lists, reads reference samples through its own two-way cache over a
64-bit AXI4 read port, interpolates them (six-tap luma, bilinear chroma),
applies weighted bi-prediction and streams 96-word predicted macroblocks on a
32-bit stream. It is one flat level, `ardara_mc`, with 12 SRAM macros.

![Placement of run 6](runs/place_r6.png)

The picture shows placement run 6: the six data banks in the north, the tag RAMs
below them on the west, the list RAMs in the south-west and the output RAMs in
the south-east, with the cells shaded by density.

**Status: not signed off.** The design is placed, not routed. No clock tree,
routing, GDS or full sign-off run exists yet. The misses below are listed in
`signoff/pending`, and the run records are in `runs/`. At placement, with ideal
clocks and placement parasitics, the worst setup slack is -0.016 ns on
`core_clk` and +0.70 ns on `axi_clk`, within the trial bar of 5% of the period
(-0.43 and -0.38 ns). Sign-off timing needs the clock tree and routing, which
have not been run.

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bi-predicted 16x16 macroblock, all lines hit | at most 256 cycles | 178 cycles | bench `hit16`, commit 5aa5963 |
| Full load, bi-predicted 8x8, one line in three missing | at most 470 cycles | 432.4 cycles | bench `workload`, commit 5aa5963 |
| Command acceptance to first bank word on a hit | at most 7 cycles | 7, with the first row in one line and over two lines | `make hit-latency`, commit of the early tag lookup |
| Core clock 115 MHz, slow corner, 5% OCV | slack at least 0 at sign-off | -0.016 ns at placement, ideal clocks | placement run 6, commit 1b582f7 |
| AXI clock 133 MHz | slack at least 0 at sign-off | +0.70 ns at placement, ideal clocks | placement run 6 |
| Core insertion delay | at most 3.0 ns | not built | none |
| Static IR drop | at most 2% (1.6% at full load) | not run | none |
| Idle standard-cell power | at most 14% of full load | not run | none |
| Partial load (480i) power | at most 35% of full load | not run | none |
| Utilization | 53% | 52.8% planned, 52% placed | placement run 6 |
| Cells | about 32,000 placed | 52,868 synthesized less buffers, 68,285 placed (miss) | placement run 6 |
| Scan | 12 chains within 10% | 12 planned, 33.0% apart (miss), not stitched | placement run 6 |
| Control outputs known after reset | none unknown | none unknown in 400 cycles | `make reset-x` (Icarus) |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% and 80% | sign-off `mutants`, commit 5aa5963 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ardara_mc.sv` is the top |
| `tb/` | self-checking top-level testbench (`ardara_tb`), twelve runs |
| `tests/cases/` | command and expected files written by the reference model |
| `tests/unit/` | unit testbenches of the RTL units |
| `tests/latency/` | hit-latency harness |
| `model/` | Python reference model, case generator, Murphi protocol models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | floorplan check, layout picture, CI steps |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface datasheet, unit interfaces, design review, integration notes |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, the
IHP SG13G2 PDK at `$PDK_ROOT`, Python 3 with pytest, and Rumur for the protocol
models.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing its
packages. It runs the reference model's tests, `signoff run
signoff/ardara_mc.toml --only lock,design,bench,mutants`, the flow through
placement, `signoff run --early` on the placed database and the floorplan check
with its fault case.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, scan flop replacement, power grid, placement under `build/ardara_mc/` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models (outside CI) |
| `make hit-latency` | measures the hit latency |
| `make reset-x` | four-state reset simulation in Icarus (`reset-x-fault` must fail) |
| `make check-floorplan` | holds the placement to the floorplan and scan targets |

`build/` is a link to a folder under `/var/cache` in a working checkout and a
plain folder in CI. Every result is rebuilt from the committed files.
