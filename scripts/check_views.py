# ---------------------------------------------------------------------------
# check_views.py : read back the hand-off views of the routed block
# ---------------------------------------------------------------------------
import argparse
import json
import math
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
MODES   = ("func", "shift")
MODELS  = tuple(("func", corner) for corner in CORNERS) + (("shift", "slow"), ("shift", "fast"))
KIT_TCL = "flow/kit.tcl"
SIGNOFF_SDC = "constraints/ardara_mc_{}.sdc"

# The model is timed as the chip times it, with the SDC's derates and
# uncertainty, so each port should read as in the flat analysis. What is
# left is the interpolation of each output table between its load points
# (1 and 23.4 fF around the SDC's 10 and 20 fF) and the model's own output
# pin capacitance, which the chip adds to the load. The tolerance of 10 ps
# is a fifth of the 50 ps hold uncertainty, so that no model error within
# it can take up the hold margin at the chip. The hand-off SDC is held to
# the same tolerance against the sign-off SDC. Its reference pins serve the
# slow and fast corners at once, while sign-off picks one at each corner,
# so a port budget can move by the distance between the two pins.
TOLERANCE_NS = 0.010

SIGNAL_LAYERS  = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_PINS    = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = (
    (r"^cmd_", "west"),
    (r"^axi_", "north"),
    (r"^pred_", "east"),
    (r"^(clk|rst_n|scan_)", "south"),
)

# The hand-off SDC must read without the sign-off command, so a copy that
# still calls one of its procedures, or sources any file, fails.
SIGNOFF_WORDS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::\w+)|(/opt/signoff\S*)|^\s*(source)\s", re.M)

OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit"]
STA      = ["sta", "-no_init", "-no_splash", "-exit"]


def view_files(folder):
    files = {"lef": folder / f"{BLOCK}.lef", "netlist": folder / f"{BLOCK}.v", "gds": folder / f"{BLOCK}.gds",
             "sdc_func": folder / f"{BLOCK}_func.sdc", "sdc_shift": folder / f"{BLOCK}_shift.sdc"}
    for corner in CORNERS:
        files[f"spef_{corner}"] = folder / f"{BLOCK}_{corner}.spef"
    for mode, corner in MODELS:
        files[f"lib_{mode}_{corner}"] = folder / (f"{BLOCK}_{corner}.lib" if mode == "func" else f"{BLOCK}_{mode}_{corner}.lib")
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


def flat_timing(mode, corner, odb, files, folder):
    script = folder / f"flat_{mode}_{corner}.tcl"
    script.write_text(FLAT_TCL.format(kit=KIT_TCL, odb=odb, corner=corner, spef=files[f"spef_{corner}"],
                                      sdc=SIGNOFF_SDC.format(mode)) + MEASURE_TCL)
    return run_session(script, folder / f"flat_{mode}_{corner}.log", {"KIT_CORNERS": corner})


def model_timing(mode, corner, files, ports, folder):
    wrapper = folder / f"{BLOCK}_wrapper.v"
    declarations, connections = [], []
    for name, (direction, bits) in ports.items():
        width = "" if bits == [name] else f"[{len(bits) - 1}:0] "
        declarations.append(f"  {direction} {width}{name};")
        connections.append(f"    .{name}({name})")
    wrapper.write_text(f"module {BLOCK}_wrapper ({', '.join(ports)});\n" + "\n".join(declarations)
                       + f"\n  {BLOCK} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")

    sdc = SIGNOFF_SDC.format(mode)
    clocks = re.findall(r"create_clock\s+-name\s+(\w+)", Path(sdc).read_text())
    tech_lef = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
    script = folder / f"model_{mode}_{corner}.tcl"
    script.write_text(MODEL_TCL.format(tech_lef=tech_lef, lef=files["lef"], lib=files[f"lib_{mode}_{corner}"],
                                       wrapper=wrapper, top=f"{BLOCK}_wrapper", sdc=sdc,
                                       groups=" ".join(f"-group {clock}" for clock in clocks)) + MEASURE_TCL)
    return run_session(script, folder / f"model_{mode}_{corner}.log")


# ---------------------------------------------------------------------------
# Hand-off SDC
# ---------------------------------------------------------------------------
# The final database is timed twice at each mode and corner on the same
# parasitics: with the sign-off SDC in OpenROAD, as sign-off reads it, and
# with the hand-off SDC in a plain OpenSTA session that reads the netlist,
# the Liberty files of the corner and the SPEF view, and has no sign-off
# procedure. Worst setup and hold and the slack at every port must agree.
SIGNOFF_TCL = r"""
trace add execution read_liberty enter {{apply {{{{command operation}} {{ puts "LIBERTY [lindex $command end]" }}}}}}
source {kit}
read_db {odb}
set_wire_models
read_spef -corner {corner} {spef}
set ::clock_tree_built 1
read_constraints {sdc}
read_spef -corner {corner} {spef}
"""

HANDOFF_TCL = r"""
foreach path {{{libs}}} {{ read_liberty $path }}
read_verilog {netlist}
link_design {top}
read_spef {spef}
proc procedures {{}} {{
    return [list [llength [info commands ::at_mean_arrival]] [llength [info commands ::mean_clock_arrival]] \
        [namespace exists ::clock_arrival]]
}}
puts "PROCEDURES before [procedures]"
read_sdc {sdc}
puts "PROCEDURES after [procedures]"
"""

SLACK_TCL = r"""
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
puts [format "WORST %.6f %.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
sta::find_requireds
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set worst {max inf min inf}
    foreach side {max min} {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[string match "*(clock*" [$path tag]]} continue
                # A path that reaches no check (case analysis, an unread
                # input) reads a required time of exactly 0.
                set required [$path required]
                if {$required == 0.0 || abs($required) > 1e20} continue
                set slack [expr {($side eq "max" ? $required - [$path arrival] : [$path arrival] - $required) * 1e9}]
                dict set worst $side [expr {min($slack, [dict get $worst $side])}]
            }
            $paths finish
        }
    }
    puts "SLACK $name [get_property $port direction] [dict get $worst max] [dict get $worst min]"
}
puts "check_views: session done"
"""


def slack_session(command, script, log, env):
    """Run one session and return its worst slacks, port slacks, Liberty files, procedures and warnings."""
    with open(log, "w") as handle:
        status = subprocess.run(command + [str(script)], stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    text = Path(log).read_text()
    if status != 0 or "check_views: session done" not in text:
        raise RuntimeError(f"{script.name} stopped: {text.strip().splitlines()[-1] if text.strip() else status}")
    result = {"worst": None, "ports": {}, "libs": [], "procedures": {}, "warnings": []}
    for line in text.splitlines():
        words = line.split()
        if line.startswith("WORST "):
            result["worst"] = [float(words[1]), float(words[2])]
        elif line.startswith("SLACK "):
            result["ports"][words[1]] = [float(words[3]), float(words[4])]
        elif line.startswith("LIBERTY "):
            result["libs"].append(words[1])
        elif line.startswith("PROCEDURES "):
            result["procedures"][words[1]] = [int(word) for word in words[2:]]
        elif re.match(r"(Warning|Error)", line):
            result["warnings"].append(line.strip())
    if result["worst"] is None or not result["ports"]:
        raise RuntimeError(f"{script.name} gave no slack")
    return result


def signoff_slack(mode, corner, odb, files, folder):
    script = folder / f"signoff_{mode}_{corner}.tcl"
    script.write_text(SIGNOFF_TCL.format(kit=KIT_TCL, odb=odb, corner=corner, spef=files[f"spef_{corner}"],
                                         sdc=SIGNOFF_SDC.format(mode)) + SLACK_TCL)
    return slack_session(OPENROAD, script, folder / f"signoff_{mode}_{corner}.log", dict(os.environ, KIT_CORNERS=corner))


def handoff_slack(mode, corner, libs, files, folder):
    """The hand-off SDC in plain OpenSTA, with every sign-off variable left out of the environment."""
    script = folder / f"handoff_{mode}_{corner}.tcl"
    script.write_text(HANDOFF_TCL.format(libs=" ".join(f"{{{path}}}" for path in libs), netlist=files["netlist"],
                                         top=BLOCK, spef=files[f"spef_{corner}"], sdc=files[f"sdc_{mode}"])
                      + SLACK_TCL)
    environment = {key: value for key, value in os.environ.items() if "SIGNOFF" not in key.upper()}
    return slack_session(STA, script, folder / f"handoff_{mode}_{corner}.log", environment)


def check_sdc_text(path, failures):
    """The hand-off SDC names its generator and no procedure of the sign-off command."""
    text = path.read_text()
    found = sorted({word for match in SIGNOFF_WORDS.finditer(text) for word in match.groups() if word})
    if found:
        failures.append(f"{path.name} names {', '.join(found)}, which a reader without sign-off lacks")
    if "Generated by flow/handoff_sdc.tcl" not in text:
        failures.append(f"{path.name} does not name its generator")


def compare_sdc(mode, corner, signoff, handoff, failures):
    """Hand-off SDC against sign-off SDC. Returns the summary rows of the mode and corner."""
    label = f"{mode} {corner}"
    for stage, counts in handoff["procedures"].items():
        if any(counts):
            failures.append(f"{label}: the hand-off session had sign-off procedures {stage} reading the SDC ({counts})")
    if set(handoff["procedures"]) != {"before", "after"}:
        failures.append(f"{label}: the hand-off session did not report its procedures")
    for warning in handoff["warnings"][:5]:
        failures.append(f"{label}: the hand-off session warned: {warning}")

    rows = []
    for index, check in enumerate(("setup", "hold")):
        difference = handoff["worst"][index] - signoff["worst"][index]
        rows.append((f"worst {check}", len(signoff["ports"]), signoff["worst"][index], handoff["worst"][index], difference))
        if abs(difference) > TOLERANCE_NS:
            failures.append(f"{label}: worst {check}: hand-off {handoff['worst'][index]:.3f} ns, "
                            f"sign-off {signoff['worst'][index]:.3f} ns, off by {difference * 1000:+.1f} ps")

    for index, check in enumerate(("setup", "hold")):
        worst = {"sign-off": math.inf, "hand-off": math.inf}
        largest, timed = 0.0, 0
        for port in sorted(set(signoff["ports"]) | set(handoff["ports"])):
            if port not in signoff["ports"] or port not in handoff["ports"]:
                failures.append(f"{label}: port {port} is timed in only one of the sessions")
                continue
            expected, found = signoff["ports"][port][index], handoff["ports"][port][index]
            if math.isinf(expected) and math.isinf(found):
                continue
            if math.isinf(expected) or math.isinf(found):
                failures.append(f"{label}: port {port} {check}: hand-off {found} ns, sign-off {expected} ns")
                continue
            timed += 1
            worst = {"sign-off": min(worst["sign-off"], expected), "hand-off": min(worst["hand-off"], found)}
            difference = found - expected
            if abs(difference) > TOLERANCE_NS:
                failures.append(f"{label}: port {port} {check}: hand-off {found:.3f} ns, sign-off {expected:.3f} ns, "
                                f"off by {difference * 1000:+.1f} ps")
            if abs(difference) >= abs(largest):
                largest = difference
        rows.append((f"port {check}", timed, worst["sign-off"], worst["hand-off"], largest))
    return rows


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


def compare(label, flat, model, failures, notes):
    """Model against flat analysis, port by port. Returns the summary rows of the mode and corner."""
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
            failures.append(f"{label}: {row['port']} has no {kind} arc on {row['clock']} in the model "
                            f"(flat {flat[key]['ns']:.3f} ns)")
            continue
        if key not in flat:
            if row["port"] in untimed:
                notes.append(f"{label}: {row['port']} {kind} on {row['clock']} is {model[key]['ns']:.3f} ns "
                             f"in the model, and the SDC gives the port no delay")
            else:
                failures.append(f"{label}: {row['port']} has a {kind} arc on {row['clock']} in the model "
                                f"that the flat analysis does not time")
            continue
        difference = model[key]["ns"] - flat[key]["ns"]
        if abs(difference) > TOLERANCE_NS:
            failures.append(f"{label}: {row['port']} {kind} on {row['clock']}: model {model[key]['ns']:.3f} ns, "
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
        if path.suffix in (".lib", ".lef", ".sdc"):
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
    elif kind == "lef":
        lef = into / f"{BLOCK}.lef"
        text = lef.read_text()
        text, count = re.subn(r"^  PIN cmd_valid\n.*?^  END cmd_valid\n", "", text, flags=re.M | re.S)
        lef.write_text(text)
        print(f"check_views: {lef} without pin cmd_valid ({count} removed)")
    elif kind == "budget":
        # Prediction output budget 4.4 ns instead of 4.3
        sdc = into / f"{BLOCK}_func.sdc"
        text, count = re.subn(r"^(set_output_delay .* -max )4\.3( \$prediction_outputs)$", r"\g<1>4.4\2",
                              sdc.read_text(), flags=re.M)
        sdc.write_text(text)
        print(f"check_views: {sdc} with the prediction output budget at 4.4 ns ({count} changed)")
    else:
        # The sign-off procedure call back in place of the core reference pin
        sdc = into / f"{BLOCK}_func.sdc"
        call = "source /opt/signoff/sdc.tcl\nset core_outside [at_mean_arrival core_clk]"
        text, count = re.subn(r"^set core_outside .*$", call, sdc.read_text(), flags=re.M)
        sdc.write_text(text)
        print(f"check_views: {sdc} calling at_mean_arrival for core_clk again ({count} changed)")
    if kind in ("budget", "procedure") and count != 1:
        raise SystemExit(f"check_views: the {kind} fault found no line to change")


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--odb", required=True, help="final database for the flat analysis")
    parser.add_argument("--sources", required=True, help="supply taps of the grid stage (power_sources.toml)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat", help="flat and sign-off figures of an earlier check (flat.json), instead of timing again")
    parser.add_argument("--only", choices=("lef", "models", "sdc"), help="check one kind of view")
    parser.add_argument("--damage", choices=("lib", "lef", "budget", "procedure"),
                        help="write a damaged copy of the views to --out and stop")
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

    if args.only in (None, "lef"):
        sources = tomllib.loads(Path(args.sources).read_text()).get("sources", {})
        if files["lef"].is_file():
            check_lef(files["lef"], ports, sources, failures)

    saved = json.loads(Path(args.flat).read_text()) if args.flat else {}
    flat_all, signoff_all = saved.get("flat", {}), saved.get("signoff", {})

    # Liberty models against the flat analysis
    tables = {}
    for mode, corner in MODELS if args.only in (None, "models") else ():
        key, label = f"{mode}/{corner}", f"{mode} {corner}"
        lib = files[f"lib_{mode}_{corner}"]
        if not lib.is_file() or not files[f"spef_{corner}"].is_file():
            continue
        check_liberty(lib, ports, failures)
        try:
            if key not in flat_all:
                flat_all[key] = flat_timing(mode, corner, args.odb, files, folder)
            model = model_timing(mode, corner, files, ports, folder)
        except RuntimeError as error:
            failures.append(f"{label}: port timing not compared, {error}")
            continue
        if not flat_all[key] or not model:
            failures.append(f"{label}: no port timing found (flat {len(flat_all[key])}, model {len(model)} rows)")
            continue
        tables[label] = compare(label, flat_all[key], model, failures, notes)

    # Hand-off SDC against the sign-off SDC
    sdc_tables = {}
    for mode in MODES if args.only in (None, "sdc") else ():
        if not files[f"sdc_{mode}"].is_file():
            continue
        check_sdc_text(files[f"sdc_{mode}"], failures)
        for corner in CORNERS:
            key, label = f"{mode}/{corner}", f"{mode} {corner}"
            if not files[f"spef_{corner}"].is_file():
                continue
            try:
                if key not in signoff_all:
                    signoff_all[key] = signoff_slack(mode, corner, args.odb, files, folder)
                handoff = handoff_slack(mode, corner, signoff_all[key]["libs"], files, folder)
            except RuntimeError as error:
                failures.append(f"{label}: hand-off SDC not compared, {error}")
                continue
            sdc_tables[label] = compare_sdc(mode, corner, signoff_all[key], handoff, failures)
    (folder / "flat.json").write_text(json.dumps({"flat": flat_all, "signoff": signoff_all}, indent=1))

    if tables:
        print(f"check_views: port timing, model against flat analysis, tolerance {TOLERANCE_NS * 1000:.0f} ps")
        print(f"{'mode':5s} {'corner':7s} {'clock':9s} {'check':20s} {'ports':>5s} {'flat ns':>8s} {'model ns':>8s} "
              f"{'off ps':>7s}")
        for label, summary in tables.items():
            mode, corner = label.split()
            for (clock, kind), group in sorted(summary.items()):
                print(f"{mode:5s} {corner:7s} {clock:9s} {kind:20s} {group['ports']:5d} {group['flat']:8.3f} "
                      f"{group['model']:8.3f} {group['worst'] * 1000:+7.1f}")

    if sdc_tables:
        print(f"check_views: slack, hand-off SDC in plain OpenSTA against sign-off SDC, tolerance "
              f"{TOLERANCE_NS * 1000:.0f} ps")
        print(f"{'mode':5s} {'corner':7s} {'check':12s} {'ports':>5s} {'sign-off ns':>11s} {'hand-off ns':>11s} "
              f"{'off ps':>7s}")
        for label, rows in sdc_tables.items():
            mode, corner = label.split()
            for check, count, expected, found, difference in rows:
                print(f"{mode:5s} {corner:7s} {check:12s} {count:5d} {expected:11.3f} {found:11.3f} "
                      f"{difference * 1000:+7.1f}")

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
