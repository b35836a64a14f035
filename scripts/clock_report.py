# ---------------------------------------------------------------------------
# clock_report.py : clock insertion delay and skew at every corner
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

# ---------------------------------------------------------------------------
# Corners and limits
# ---------------------------------------------------------------------------
# Standard-cell and SRAM Liberty names, and the capacitance scale of each
# corner. The kit's extraction rules are nominal only, so the slow corner
# takes 12% more capacitance and the fast corner 12% less, as sign-off does.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", 1.12),
    "typ":  ("typ_1p20V_25C",   "typ_1p20V_25C",   1.00),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", 0.88),
}

KIT      = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
# Standard-cell timing from the OpenROAD flow platform, as in flow/kit.tcl
CELL_LIB = Path(os.environ.get("CELL_LIB_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2/lib"))
TECH_LEF = KIT / "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
RULES    = KIT / "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
SDC      = "constraints/ardara_mc_func.sdc"
KIT_TCL  = "flow/kit.tcl"

LIMIT_CLOCK  = "core_clk"
LIMIT_CORNER = "slow"
LIMIT_NS     = 3.0        # core insertion delay with the late derate
SPREAD_NS    = 1.8        # spread of register arrivals at the slow corner, the skew budget
SLEW_NS      = 0.150      # clock-pin slew at the typical corner, built to hold at the slow one
GATE_CELL    = "sg13g2_slgcp_1"

OPENROAD = ["openroad", "-no_init", "-threads", "4", "-python", "-exit"]


# ---------------------------------------------------------------------------
# Session set-up, also used by ir_report.py
# ---------------------------------------------------------------------------
def session():
    """A function that runs Tcl in this OpenROAD session and raises on a Tcl error."""
    from openroad import Design, Tech

    # evalTclString returns an error's message as if it were a result, and
    # Python's own output is lost at exit unless it is flushed line by line.
    sys.stdout.reconfigure(line_buffering=True)
    tech = Tech()
    design = Design(tech)

    def tcl(script):
        failed = design.evalTclString(f"catch {{{script}}} ::session_result")
        result = design.evalTclString("set ::session_result")
        if failed != "0":
            raise RuntimeError(f"{script.strip().splitlines()[0]}: {result}")
        return result

    tcl.keep = (tech, design)
    return tcl


def stated_resistances():
    """Ohms a square or a cut for every layer of the technology LEF."""
    text = re.sub(r"#.*", "", TECH_LEF.read_text())
    found = {}
    for name, body in re.findall(r"^LAYER\s+(\w+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
        match = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;", body, re.M)
        if match:
            found[name] = float(match[1])
    return found


def load_corner(tcl, corner, odb, parasitics, folder, raw_spef=None):
    """Read one corner's Liberty, the database and its parasitics. Returns a line for the report."""
    import openroad

    cells, srams, scale = CORNERS[corner]
    macros = json.loads(Path(os.environ.get("DESIGN_JSON", "design.json")).read_text())["macros"]
    tcl("suppress_message STA 1212")
    tcl(f"read_liberty {CELL_LIB}/sg13g2_stdcell_{cells}.lib")
    for macro in macros:
        tcl(f"read_liberty {KIT}/libs.ref/sg13g2_sram/lib/{macro}_{srams}.lib")
    tcl(f"read_db {odb}")

    # The flow's set_layer_rc writes its wire models into the database's
    # layers (vias at 2 ohms against the LEF's 20), so the LEF's values are
    # put back before extraction and before any grid analysis.
    stated = stated_resistances()
    for layer in openroad.get_db_tech().getLayers():
        if layer.getName() in stated:
            layer.setResistance(stated[layer.getName()])

    if parasitics == "placement":
        # Development only: wire models of the flow, placement estimates
        for line in Path(KIT_TCL).read_text().splitlines():
            if re.match(r"\s*set_wire_rc\s", line):
                tcl(line.strip())
        tcl("estimate_parasitics -placement")
        return "placement estimate with the flow's wire models (not sign-off)"

    # One nominal extraction serves every corner of a run.
    raw = Path(raw_spef) if raw_spef else folder / "nominal.spef"
    if not raw.exists():
        tcl("define_process_corner -ext_model_index 0 nominal")
        tcl(f"extract_parasitics -ext_model_file {RULES}")
        tcl(f"write_spef {raw}")
    text = raw.read_text()
    if "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        raise RuntimeError(f"extraction found no routed net in {odb}")
    spef = folder / f"{corner}.spef"
    spef.write_text(text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1))
    tcl(f"read_spef {spef}")
    spef.unlink()

    # An unannotated driver with no load (an open Q_N) needs no parasitics.
    tcl("sta::redirect_string_begin; report_parasitic_annotation -report_unannotated")
    unannotated = tcl("sta::redirect_string_end")
    block = openroad.get_db_block()
    missing = []
    for name in unannotated.split():
        if name in ("Found", "unannotated", "partially", "drivers.") or name.isdigit():
            continue
        term = block.findITerm(name) or block.findBTerm(name)
        net = term.getNet() if term else None
        if term and (net is None or len(net.getITerms()) + len(net.getBTerms()) < 2):
            continue
        missing.append(name)
    if missing:
        raise RuntimeError(f"{len(missing)} loaded nets have no extracted parasitics, among them {missing[:5]}")
    return f"extracted ({RULES.name}), capacitance x{scale:.2f}"


def read_functional_sdc(tcl):
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {SDC}")


# ---------------------------------------------------------------------------
# Sink arrivals
# ---------------------------------------------------------------------------
# One line for each register or macro clock pin: clock, pin, early and late
# arrival of its active edge from the clock port (derates applied), late
# slew, and the master of the cell that drives its clock net. A path tag
# reads index, scene, edge and side, clock, clock edge, then (clock prop)
# or (clock ideal).
SINKS_TCL = r"""
sta::worst_slack_cmd max
set rows {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge rise
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
        set arc [$arcs next]
        if {[$arc role] eq "Reg Clk to Q"} {
            set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
            break
        }
    }
    $arcs finish

    set early {}
    set late {}
    set kinds {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> clock mark kind]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
            if {$side eq "min"} { dict lappend early $clock $time } else { dict lappend late $clock $time }
            dict set kinds $clock $kind
        }
        $paths finish
    }

    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set master [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]
    dict for {clock times} $late {
        if {![dict exists $early $clock]} continue
        lappend rows [join [list $clock [get_full_name $pin] [tcl::mathfunc::min {*}[dict get $early $clock]] \
            [tcl::mathfunc::max {*}$times] [$vertex slew $edge max] $master [dict get $kinds $clock] \
            [[[$pin instance] cell] name]]]
    }
}
join $rows "\n"
"""

# Every clock with its propagation and every buffer or inverter cell
CLOCKS_TCL = r"""
set rows {}
foreach clock [all_clocks] {
    lappend rows [list clock [get_name $clock] [$clock is_propagated]]
}
foreach cell [get_lib_cells */*] {
    if {[$cell is_buffer] || [$cell is_inverter]} { lappend rows [list repeater [get_name $cell]] }
}
join $rows "\n"
"""


# Stages of one sink's clock path, walked back from its clock pin to the
# port. Each boundary gives the late arrival of the rising clock there:
# the input of the first cell after the port, the unit gate's CLK and GCLK,
# the group gate's CLK (or, for a register without one, the output of its
# tap buffer, clock_tap_* or clock_sram_*), the group gate's GCLK and the
# sink itself.
STAGES_TCL = r"""
proc ::clock_report_arrival {pin clock} {
    set best ""
    set paths [[lindex [$pin vertices] end] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> name mark kind]} continue
        if {$name ne $clock || $mark ne "^"} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {$best eq "" || $time > $best} { set best $time }
    }
    $paths finish
    return $best
}

proc ::clock_report_stages {name clock} {
    set sink [get_pins $name]
    set gates {}
    set tap ""
    set current $sink
    set first ""
    while {[set net [$current net]] ne "NULL"} {
        set drivers [sta::net_driver_pins $net]
        if {![llength $drivers]} break
        set driver [lindex $drivers 0]
        if {[$driver is_top_level_port]} break
        set inst [$driver instance]
        set cell [[$inst cell] name]
        if {$cell eq "sg13g2_slgcp_1"} {
            set input [$inst find_pin CLK]
            lappend gates [list $input $driver]
        } else {
            set input [$inst find_pin A]
            if {$tap eq "" && [regexp {^clock_(tap|sram)_} [get_full_name $inst]]} { set tap $driver }
        }
        if {$input eq "NULL" || $input eq ""} break
        set first $input
        set current $input
    }

    # Gates nearest the port first
    set gates [lreverse $gates]
    set unit [lindex $gates 0]
    set group [lindex $gates 1]
    set times {}
    set reached [expr {[llength $group] ? [lindex $group 0] : $tap}]
    foreach pin [list $first [lindex $unit 0] [lindex $unit 1] $reached [lindex $group 1] $sink] {
        set time [expr {$pin eq "" ? "" : [::clock_report_arrival $pin $clock]}]
        lappend times [expr {$time eq "" ? "-" : $time}]
    }
    return [join $times " "]
}
"""

STAGES = ["port", "trunk", "unit gate", "distribution", "group gate", "leaves"]


def clock_stages(tcl, pin, clock):
    """Delay of each stage on the clock path of one sink, in ns. None where the path has no such stage."""
    times = tcl(f"::clock_report_stages {{{pin}}} {clock}").split()
    stages, previous = {}, 0.0
    for stage, time in zip(STAGES, times):
        if time == "-":
            stages[stage] = None
            continue
        stages[stage] = float(time) * 1e9 - previous
        previous = float(time) * 1e9
    return stages


def clock_skew_figures(tcl):
    """report_clock_skew's setup figure for each clock, in ns."""
    text = tcl("sta::redirect_string_begin; report_clock_skew -setup -digits 3; sta::redirect_string_end")
    print(text)
    figures = {}
    for name, body in re.findall(r"^Clock (\S+)\n(.*?)setup skew", text, re.M | re.S):
        figures[name] = float(body.strip().splitlines()[-1].split()[0])
    return figures


def clock_path_slew_limit():
    """The SDC lines that limit slew on clock paths."""
    return [line for line in Path(SDC).read_text().splitlines()
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line]


def measure(args):
    start = time.time()
    folder = Path(args.out)
    tcl = session()
    result = {"corner": args.session, "clocks": {}, "problems": []}
    try:
        result["parasitics"] = load_corner(tcl, args.session, args.odb, args.parasitics, folder, args.raw_spef)
        if args.parasitics == "placement":
            result["problems"].append("parasitics are placement estimates, so no figure is signed off")
        read_functional_sdc(tcl)
        tcl("report_clock_latency -digits 3")
        if clock_path_slew_limit():
            result["problems"].append("the SDC limits clock-path slew, which this script does not measure")

        propagated, repeaters = {}, set()
        for row in tcl(CLOCKS_TCL).splitlines():
            fields = row.split()
            if fields[0] == "clock":
                propagated[fields[1]] = fields[2] == "1"
            else:
                repeaters.add(fields[1])

        sinks = {}
        for row in tcl(SINKS_TCL).splitlines():
            clock, pin, early, late, slew, master, kind, cell = row.split()
            sinks.setdefault(clock, []).append((pin, float(early) * 1e9, float(late) * 1e9,
                                                float(slew) * 1e9, master in repeaters, kind, cell))
        tcl(STAGES_TCL)
        skews = clock_skew_figures(tcl)

        for clock, ideal in sorted(propagated.items()):
            rows = sinks.get(clock, [])
            if not rows:
                result["problems"].append(f"{clock}: no register or macro clock pin found")
                continue
            if not ideal or any(row[5] != "prop" for row in rows):
                result["problems"].append(f"{clock}: clock not propagated")
            buffered = sum(row[4] for row in rows)
            if not buffered:
                result["problems"].append(f"{clock}: no sink is driven by a buffer or inverter, so there is no clock tree")
            latest = max(rows, key=lambda row: row[2])
            earliest = min(rows, key=lambda row: row[2])
            first = min(rows, key=lambda row: row[1])
            slowest = max(rows, key=lambda row: row[3])
            # Registers alone, without clock gates and SRAMs
            registers = sorted((row for row in rows if row[6] != GATE_CELL and not row[6].startswith("RM_")),
                               key=lambda row: row[2])
            median = registers[len(registers) // 2]
            stages = {}
            for label, row in (("latest", registers[-1]), ("median", median)):
                stages[label] = {"pin": row[0], "arrival": row[2], "stages": clock_stages(tcl, row[0], clock)}
            result["clocks"][clock] = {
                "registers": len(registers),
                "register_max": registers[-1][2],
                "register_median": median[2],
                "register_min": registers[0][2],
                "register_spread": registers[-1][2] - registers[0][2],
                "stages": stages,
                "sinks": len(rows),
                "buffered": buffered,
                "max": latest[2],
                "mean": statistics.fmean(row[2] for row in rows),
                "min": earliest[2],
                "early": first[1],
                "skew": latest[2] - earliest[2],
                "clock_skew": skews.get(clock),
                "slew": slowest[3],
                "slowest": slowest[0],
                "latest": latest[0],
                "earliest": earliest[0],
            }
    except Exception as error:
        result["problems"].append(f"could not measure: {error}")
    result["seconds"] = round(time.time() - start)
    (folder / f"{args.session}.json").write_text(json.dumps(result, indent=1))


# ---------------------------------------------------------------------------
# Report over the corners
# ---------------------------------------------------------------------------
def report(args):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    # One session for each corner, because with several corners loaded the
    # latencies of one corner can take delays of another.
    results = []
    raw = Path(args.spef) if args.spef else folder / "nominal.spef"
    if not args.spef:
        raw.unlink(missing_ok=True)
    elif not raw.exists():
        print(f"clock_report: FAIL {raw} does not exist")
        return 1
    for corner in args.corners:
        session = folder / f"{corner}.json"
        session.unlink(missing_ok=True)
        command = OPENROAD + [__file__, "--session", corner, "--odb", args.odb, "--out", args.out,
                              "--parasitics", args.parasitics, "--raw-spef", str(raw)]
        with open(folder / f"{corner}.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        result = json.loads(session.read_text()) if session.exists() else {"corner": corner, "clocks": {}}
        result.setdefault("problems", [])
        if status:
            result["problems"].append(f"session ended with status {status}, see {folder / (corner + '.log')}")
        results.append(result)

    failures = []
    lines = [
        "Clock insertion delay and skew",
        "",
        f"database     {args.odb}",
        f"extraction   {args.spef or 'of this database'}",
        f"constraints  {SDC}, propagated clocks, 5% early and late derates",
        f"limit        {LIMIT_CLOCK} at the {LIMIT_CORNER} corner, latest arrival at most {LIMIT_NS:.3f} ns, "
        f"register spread at most {SPREAD_NS:.3f} ns",
        f"             clock-pin slew at the typical corner at most {SLEW_NS * 1000:.0f} ps, every clock",
        "sinks        every register and SRAM clock pin, arrivals of the active edge from the clock port",
        "",
        "max, mean and min are late arrivals and skew is max minus min. early is the earliest",
        "early arrival. clock_skew is report_clock_skew -setup, which adds uncertainty and",
        "compares launch and capture pairs only. slew is the worst late slew at a sink.",
        "",
        f"{'clock':<10}{'corner':<8}{'sinks':>7}{'buffered':>10}{'max':>8}{'mean':>8}{'min':>8}"
        f"{'early':>8}{'skew':>8}{'clock_skew':>12}{'slew':>8}",
    ]
    for result in results:
        for clock, figures in sorted(result["clocks"].items()):
            clock_skew = figures["clock_skew"]
            lines.append(
                f"{clock:<10}{result['corner']:<8}{figures['sinks']:>7}{figures['buffered']:>10}"
                f"{figures['max']:>8.3f}{figures['mean']:>8.3f}{figures['min']:>8.3f}{figures['early']:>8.3f}"
                f"{figures['skew']:>8.3f}{'-' if clock_skew is None else format(clock_skew, '.3f'):>12}"
                f"{figures['slew']:>8.3f}")
    lines += [
        "",
        "Stages of the clock path for the latest and the median register (registers alone, without",
        "clock gates and SRAMs), in ns, late arrivals with the derate. Each stage ends at the input of",
        "the first cell after the port, the unit gate's CLK and GCLK, the group gate's CLK (or the",
        "output of a register tap), the group gate's GCLK and the register. A dash marks a stage that",
        "the path does not have.",
        "",
        f"{'clock':<10}{'corner':<8}{'register':<10}" + "".join(f"{stage:>14}" for stage in STAGES) + f"{'total':>9}",
    ]
    for result in results:
        for clock, figures in sorted(result["clocks"].items()):
            for label in ("latest", "median"):
                found = figures["stages"][label]
                cells = "".join("{:>14}".format("-" if found["stages"].get(stage) is None
                                                else format(found["stages"][stage], ".3f")) for stage in STAGES)
                lines.append(f"{clock:<10}{result['corner']:<8}{label:<10}{cells}{found['arrival']:>9.3f}")
    lines += [
        "",
        f"{'clock':<10}{'corner':<8}{'registers':>10}{'max':>8}{'median':>8}{'min':>8}{'spread':>8}",
    ]
    for result in results:
        for clock, figures in sorted(result["clocks"].items()):
            lines.append(f"{clock:<10}{result['corner']:<8}{figures['registers']:>10}{figures['register_max']:>8.3f}"
                         f"{figures['register_median']:>8.3f}{figures['register_min']:>8.3f}"
                         f"{figures['register_spread']:>8.3f}")

    lines.append("")
    for result in results:
        for clock, figures in sorted(result["clocks"].items()):
            for label in ("latest", "median"):
                lines.append(f"{result['corner']}: {clock} {label} register {figures['stages'][label]['pin']}")
    lines.append("")
    for result in results:
        lines.append(f"{result['corner']}: parasitics {result.get('parasitics', 'none')}, "
                     f"{result.get('seconds', 0)} s")
        for clock, figures in sorted(result["clocks"].items()):
            lines.append(f"  {clock} latest {figures['latest']}, earliest {figures['earliest']}, "
                         f"worst slew {figures['slowest']}")
        for problem in result["problems"]:
            failures.append(f"{result['corner']}: {problem}")

    limited = next((result["clocks"].get(LIMIT_CLOCK) for result in results if result["corner"] == LIMIT_CORNER), None)
    if limited is None:
        failures.append(f"{LIMIT_CLOCK} was not measured at the {LIMIT_CORNER} corner")
    elif limited["max"] > LIMIT_NS:
        failures.append(f"{LIMIT_CLOCK} insertion delay {limited['max']:.3f} ns at the {LIMIT_CORNER} corner "
                        f"is over the limit of {LIMIT_NS:.3f} ns ({limited['latest']})")

    if limited is not None and limited["register_spread"] > SPREAD_NS:
        failures.append(f"{LIMIT_CLOCK} register spread {limited['register_spread']:.3f} ns at the {LIMIT_CORNER} "
                        f"corner is over the budget of {SPREAD_NS:.3f} ns")
    for result in results:
        if result["corner"] != "typ":
            continue
        for clock, figures in sorted(result["clocks"].items()):
            if figures["slew"] > SLEW_NS:
                failures.append(f"{clock} clock-pin slew {figures['slew'] * 1000:.0f} ps at the typical corner is over "
                                f"{SLEW_NS * 1000:.0f} ps ({figures['slowest']})")

    lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append(f"clock report: {'FAIL' if failures else 'PASS'}")
    (folder / "clock_report.txt").write_text("\n".join(lines) + "\n")

    for result in results:
        for clock, figures in sorted(result["clocks"].items()):
            clock_skew = figures["clock_skew"]
            print(f"clock_report: {clock} {result['corner']} insertion max {figures['max']:.3f} "
                  f"mean {figures['mean']:.3f} min {figures['min']:.3f} ns, skew {figures['skew']:.3f} ns, "
                  f"report_clock_skew {'-' if clock_skew is None else format(clock_skew, '.3f')} ns, "
                  f"registers median {figures['register_median']:.3f} spread {figures['register_spread']:.3f} ns, "
                  f"slew {figures['slew'] * 1000:.0f} ps")
    for failure in failures:
        print(f"clock_report: FAIL {failure}")
    print(f"clock_report: {'FAIL' if failures else 'PASS'}, see {folder / 'clock_report.txt'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew on a routed database")
    parser.add_argument("--odb", default="build/ardara_mc/final/final.odb")
    parser.add_argument("--out", default="build/ardara_mc/clock")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--parasitics", default="extract", choices=["extract", "placement"])
    parser.add_argument("--spef", help="nominal extraction of the same wires, used instead of extracting afresh")
    parser.add_argument("--session", choices=sorted(CORNERS), help=argparse.SUPPRESS)
    parser.add_argument("--raw-spef", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.session:
        measure(args)
        return 0
    if not Path(args.odb).exists():
        print(f"clock_report: FAIL {args.odb} does not exist")
        return 1
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
