# ---------------------------------------------------------------------------
# check_views.py : read back the hand-off views of the routed block
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

# ---------------------------------------------------------------------------
# Views and limits
# ---------------------------------------------------------------------------
BLOCK   = "ardara_mc"
CORNERS = ("slow", "typ", "fast")
KIT_TCL = "flow/kit.tcl"

# The model is timed as the chip times it, with the SDC's derates and
# uncertainty, so each port should read as in the flat analysis. What is
# left is the interpolation of each output table between its load points
# (1 and 23.4 fF around the SDC's 10 and 20 fF) and the model's own output
# pin capacitance, which the chip adds to the load. The tolerance of 10 ps
# is a fifth of the 50 ps hold uncertainty, so that no model error within
# it can take up the hold margin at the chip.
TOLERANCE_NS = 0.010

SIGNAL_LAYERS  = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_PINS    = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = (
    (r"^cmd_", "west"),
    (r"^axi_", "north"),
    (r"^pred_", "east"),
    (r"^(clk|rst_n|scan_)", "south"),
)

OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit"]


def view_files(folder):
    files = {"lef": folder / f"{BLOCK}.lef", "netlist": folder / f"{BLOCK}.v", "gds": folder / f"{BLOCK}.gds",
             "sdc_func": folder / f"{BLOCK}_func.sdc", "sdc_shift": folder / f"{BLOCK}_shift.sdc"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = folder / f"{BLOCK}_{corner}.lib"
        files[f"spef_{corner}"] = folder / f"{BLOCK}_{corner}.spef"
    return files


# ---------------------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------------------
def netlist_ports(path):
    """Direction and bits of every port of the block's module."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                ports[name] = (direction, bits)
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    return ports


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
def read_lef(path):
    """Size, pins with their use and shapes, and obstruction layers of the block's MACRO."""
    text = path.read_text()
    macro = re.search(rf"^MACRO {BLOCK}\s*$(.*?)^END {BLOCK}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {BLOCK}")
    body = macro[1]
    size = tuple(float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())

    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        shapes, layer = [], None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\w+)", line)
            if found:
                layer = found[1]
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
        pins[name] = {"use": use[1] if use else "SIGNAL", "shapes": shapes}

    obstructions = set()
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if block:
        obstructions = set(re.findall(r"LAYER (\w+)", block[1]))
    return size, pins, obstructions


def pin_edge(shapes, width, height):
    """Die edge that a pin's shapes touch, or None."""
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= 0.0:
            return "west"
        if x1 >= width:
            return "east"
        if y1 >= height:
            return "north"
        if y0 <= 0.0:
            return "south"
    return None


def check_lef(path, ports, sources, failures):
    try:
        size, pins, obstructions = read_lef(path)
    except (OSError, ValueError, AttributeError) as error:
        failures.append(f"LEF unreadable: {error}")
        return {}
    width, height = size
    signal = [bit for direction, bits in ports.values() for bit in bits]

    for bit in signal:
        pin = pins.get(bit)
        if pin is None:
            failures.append(f"LEF pin {bit} missing")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if not layers or not layers <= set(SIGNAL_LAYERS):
            failures.append(f"LEF pin {bit} on {sorted(layers)}, not on Metal1 to Metal5")
        expected = next(edge for pattern, edge in EDGES if re.match(pattern, bit))
        edge = pin_edge(pin["shapes"], width, height)
        if edge != expected:
            failures.append(f"LEF pin {bit} on the {edge} edge, not the {expected}")

    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"LEF supply pin {name} missing")
            continue
        for layer, x, y in sources.get(name, []):
            if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for shape in pin["shapes"]):
                failures.append(f"LEF supply pin {name} has no {layer} shape at the tap ({x:.2f}, {y:.2f})")
        if not sources.get(name):
            failures.append(f"no tap of {name} to check the supply pin against")

    for layer in SIGNAL_LAYERS:
        if layer not in obstructions:
            failures.append(f"LEF obstruction on {layer} missing")

    extra = sorted(set(pins) - set(signal) - set(SUPPLY_PINS))
    if extra:
        failures.append(f"LEF pins not in the netlist: {extra[:5]}")
    supplies = sum(len(pins[name]["shapes"]) for name in SUPPLY_PINS if name in pins)
    print(f"check_views: LEF {path.name}: SIZE {width} BY {height}, {len(pins) - len(SUPPLY_PINS)} signal pins, "
          f"{supplies} supply shapes, obstructions on {' '.join(sorted(obstructions))}")
    return pins


# ---------------------------------------------------------------------------
# Port timing
# ---------------------------------------------------------------------------
# One row for each port, side and clock. An input gives its setup (max) and
# hold (min) time against the clock edge at the clock port, from the
# required time of its paths. An output gives its latest (max) and earliest
# (min) arrival after that edge. Rise and fall are merged to the worse.
MEASURE_TCL = r"""
sta::worst_slack_cmd max
sta::worst_slack_cmd min
sta::find_requireds
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set timed 0
    foreach side {max min} {
        set worst {}
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[string match "*(clock*" [$path tag]]} continue
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} continue
                set source [sta::find_clock $clock]
                set launch [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]
                if {$direction eq "input"} {
                    set required [$path required]
                    # A path that reaches no check (case analysis, an unused
                    # bit) reads a required time of exactly 0.
                    if {$required == 0.0 || abs($required) > 1e20} continue
                    set value [expr {$side eq "max" ? [$source period] - ($required - $launch) : $required - $launch}]
                } else {
                    set value [expr {[$path arrival] - $launch}]
                }
                set pick [expr {$direction eq "input" ? "max" : $side}]
                if {[dict exists $worst $clock]} { set value [tcl::mathfunc::$pick $value [dict get $worst $clock]] }
                dict set worst $clock $value
            }
            $paths finish
        }
        dict for {clock value} $worst {
            incr timed
            puts [format "PORT %s %s %s %s %.6f" $name $direction $side $clock [expr {$value * 1e9}]]
        }
    }
    if {!$timed} { puts "UNTIMED $name" }
}
puts "check_views: session done"
"""

FLAT_TCL = r"""
source {kit}
read_db {odb}
set_wire_models
read_spef -corner {corner} {spef}
set ::clock_tree_built 1

# Without the drivers, as the views were written
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {{args}} {{}}
read_constraints {sdc}
rename ::set_driving_cell {{}}
rename ::sdc_set_driving_cell ::set_driving_cell
read_spef -corner {corner} {spef}
"""

# The model as the chip times it: the SDC's clocks, uncertainty, derates
# and loads, and every data input launched at the edge of each clock
MODEL_TCL = r"""
read_lef {tech_lef}
read_lef {lef}
read_liberty {lib}
read_verilog {wrapper}
link_design {top}
foreach line [split [read [open {sdc}]] "\n"] {{
    if {{[regexp {{^\s*(set\s+\w+\s+[\d.]+\s*$|create_clock\s|set_load\s|set_clock_uncertainty\s|set_timing_derate\s)}} $line]}} {{ eval $line }}
}}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {groups}
set sources {{}}
foreach clock [all_clocks] {{
    foreach source [get_property $clock sources] {{ lappend sources [get_full_name $source] }}
}}
set data_inputs {{}}
foreach port [all_inputs] {{
    if {{[get_full_name $port] ni $sources}} {{ lappend data_inputs $port }}
}}
foreach clock [all_clocks] {{
    set_input_delay 0 -clock $clock -add_delay $data_inputs
}}
"""


def run_session(script, log, environment=None):
    """Run one OpenROAD session and return its PORT rows, or raise with the end of its log."""
    command = OPENROAD + [str(script)]
    env = dict(os.environ, **(environment or {}))
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    text = Path(log).read_text()
    if status != 0 or "check_views: session done" not in text:
        raise RuntimeError(f"{script.name} stopped: {text.strip().splitlines()[-1] if text.strip() else status}")
    rows = {}
    for line in text.splitlines():
        if line.startswith("UNTIMED "):
            rows[f"{line.split()[1]} untimed"] = {"port": line.split()[1], "untimed": True}
        if line.startswith("PORT "):
            _, port, direction, side, clock, value = line.split()
            rows[f"{port} {side} {clock}"] = {"port": port, "direction": direction, "side": side,
                                               "clock": clock, "ns": float(value)}
    return rows


def flat_timing(corner, odb, files, folder):
    script = folder / f"flat_{corner}.tcl"
    script.write_text(FLAT_TCL.format(kit=KIT_TCL, odb=odb, corner=corner, spef=files[f"spef_{corner}"],
                                      sdc=files["sdc_func"]) + MEASURE_TCL)
    return run_session(script, folder / f"flat_{corner}.log", {"KIT_CORNERS": corner})


def model_timing(corner, files, ports, folder):
    wrapper = folder / f"{BLOCK}_wrapper.v"
    declarations, connections = [], []
    for name, (direction, bits) in ports.items():
        width = "" if bits == [name] else f"[{len(bits) - 1}:0] "
        declarations.append(f"  {direction} {width}{name};")
        connections.append(f"    .{name}({name})")
    wrapper.write_text(f"module {BLOCK}_wrapper ({', '.join(ports)});\n" + "\n".join(declarations)
                       + f"\n  {BLOCK} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")

    clocks = re.findall(r"create_clock\s+-name\s+(\w+)", Path(files["sdc_func"]).read_text())
    tech_lef = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
    script = folder / f"model_{corner}.tcl"
    script.write_text(MODEL_TCL.format(tech_lef=tech_lef, lef=files["lef"], lib=files[f"lib_{corner}"],
                                       wrapper=wrapper, top=f"{BLOCK}_wrapper", sdc=files["sdc_func"],
                                       groups=" ".join(f"-group {clock}" for clock in clocks)) + MEASURE_TCL)
    return run_session(script, folder / f"model_{corner}.log")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def check_liberty(path, ports, failures):
    text = path.read_text()
    if not re.search(rf'cell\s*\(\s*"?{BLOCK}"?\s*\)', text):
        failures.append(f"{path.name}: no cell {BLOCK}")
        return
    pins = set(re.findall(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text))
    for direction, bits in ports.values():
        for bit in bits:
            if bit not in pins:
                failures.append(f"{path.name}: pin {bit} missing")


def compare(corner, flat, model, failures, notes):
    """Model against flat analysis, port by port. Returns the summary rows of the corner."""
    untimed = {row["port"] for row in flat.values() if row.get("untimed")}
    summary = {}
    for key in sorted(set(flat) | set(model)):
        row = flat.get(key) or model.get(key)
        if row.get("untimed"):
            continue
        kind = {("input", "max"): "setup", ("input", "min"): "hold",
                ("output", "max"): "clock-to-output max", ("output", "min"): "clock-to-output min"}[
            (row["direction"], row["side"])]
        if key not in model:
            failures.append(f"{corner}: {row['port']} has no {kind} arc on {row['clock']} in the model "
                            f"(flat {flat[key]['ns']:.3f} ns)")
            continue
        if key not in flat:
            if row["port"] in untimed:
                notes.append(f"{corner}: {row['port']} {kind} on {row['clock']} is {model[key]['ns']:.3f} ns "
                             f"in the model, and the SDC gives the port no delay")
            else:
                failures.append(f"{corner}: {row['port']} has a {kind} arc on {row['clock']} in the model "
                                f"that the flat analysis does not time")
            continue
        difference = model[key]["ns"] - flat[key]["ns"]
        if abs(difference) > TOLERANCE_NS:
            failures.append(f"{corner}: {row['port']} {kind} on {row['clock']}: model {model[key]['ns']:.3f} ns, "
                            f"flat {flat[key]['ns']:.3f} ns, off by {difference * 1000:+.1f} ps")
        group = summary.setdefault((row["clock"], kind), {"ports": 0, "flat": None, "model": None, "worst": 0.0})
        group["ports"] += 1
        pick = min if kind == "clock-to-output min" else max
        group["flat"] = flat[key]["ns"] if group["flat"] is None else pick(group["flat"], flat[key]["ns"])
        group["model"] = model[key]["ns"] if group["model"] is None else pick(group["model"], model[key]["ns"])
        if abs(difference) >= abs(group["worst"]):
            group["worst"] = difference
    return summary


# ---------------------------------------------------------------------------
# Damaged copies for the fault test
# ---------------------------------------------------------------------------
def damage(views, into, kind):
    into.mkdir(parents=True, exist_ok=True)
    for path in views.iterdir():
        if not path.is_file():
            continue
        target = into / path.name
        target.unlink(missing_ok=True)
        if path.suffix in (".lib", ".lef"):
            shutil.copyfile(path, target)
        else:
            target.symlink_to(path.resolve())

    if kind == "lib":
        # Clock-to-output of pred_valid in the fast view 25% late
        lib = into / f"{BLOCK}_fast.lib"
        text = lib.read_text()
        start = text.index('pin("pred_valid")')
        end = text.index("pin(", start + 1)
        body = re.sub(r'(cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)',
                      lambda match: match[1] + ",".join(f"{1.25 * float(value):.5f}" for value in match[2].split(",")),
                      text[start:end])
        lib.write_text(text[:start] + body + text[end:])
        print(f"check_views: {lib} with the clock-to-output of pred_valid scaled by 1.25")
    else:
        lef = into / f"{BLOCK}.lef"
        text = lef.read_text()
        text, count = re.subn(r"^  PIN cmd_valid\n.*?^  END cmd_valid\n", "", text, flags=re.M | re.S)
        lef.write_text(text)
        print(f"check_views: {lef} without pin cmd_valid ({count} removed)")


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--odb", required=True, help="final database for the flat analysis")
    parser.add_argument("--sources", required=True, help="supply taps of the grid stage (power_sources.toml)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat", help="flat figures of an earlier check (flat.json), instead of timing again")
    parser.add_argument("--damage", choices=("lib", "lef"), help="write a damaged copy of the views to --out and stop")
    args = parser.parse_args()

    views, folder = Path(args.views), Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    if args.damage:
        damage(views, folder, args.damage)
        return 0

    failures, notes = [], []
    files = view_files(views)
    for name, path in files.items():
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"view {path.name} missing")
    if not files["netlist"].is_file():
        print("check_views: FAIL the netlist is missing, so nothing else can be checked")
        return 1
    ports = netlist_ports(files["netlist"])
    if not ports:
        print(f"check_views: FAIL no ports found in {files['netlist']}")
        return 1

    sources = tomllib.loads(Path(args.sources).read_text()).get("sources", {})
    if files["lef"].is_file():
        check_lef(files["lef"], ports, sources, failures)

    flat_all = json.loads(Path(args.flat).read_text()) if args.flat else {}
    tables = {}
    for corner in CORNERS:
        if not files[f"lib_{corner}"].is_file() or not files[f"spef_{corner}"].is_file():
            continue
        check_liberty(files[f"lib_{corner}"], ports, failures)
        try:
            if corner not in flat_all:
                flat_all[corner] = flat_timing(corner, args.odb, files, folder)
            model = model_timing(corner, files, ports, folder)
        except RuntimeError as error:
            failures.append(f"{corner}: port timing not compared, {error}")
            continue
        if not flat_all[corner] or not model:
            failures.append(f"{corner}: no port timing found (flat {len(flat_all[corner])}, model {len(model)} rows)")
            continue
        tables[corner] = compare(corner, flat_all[corner], model, failures, notes)
    (folder / "flat.json").write_text(json.dumps(flat_all, indent=1))

    print(f"check_views: port timing, model against flat analysis, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    print(f"{'corner':7s} {'clock':9s} {'check':20s} {'ports':>5s} {'flat ns':>8s} {'model ns':>8s} {'off ps':>7s}")
    for corner, summary in tables.items():
        for (clock, kind), group in sorted(summary.items()):
            print(f"{corner:7s} {clock:9s} {kind:20s} {group['ports']:5d} {group['flat']:8.3f} "
                  f"{group['model']:8.3f} {group['worst'] * 1000:+7.1f}")

    for note in notes:
        print(f"check_views: NOTE {note}")
    for failure in failures[:40]:
        print(f"check_views: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_views: FAIL and {len(failures) - 40} more")
    print(f"check_views: {'FAIL' if failures else 'PASS'}, {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
