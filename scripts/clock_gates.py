# ---------------------------------------------------------------------------
# clock_gates.py : clock gates ahead of every register
# ---------------------------------------------------------------------------
# Rule (Ardara-MC specification, section 6): clock gating has two levels, a
# unit gate near the root of each clock and register-group gates below it,
# and every flop is behind a clock gate except the synchronizers. A register
# passes when a register-group gate lies on its clock path, and the unit gate
# is expected above it. A register behind its unit gate alone runs whenever
# its unit is busy, which the standby budget does not allow, so it fails like
# a register behind no gate. Exempt are the registers inside reset_sync and
# sync_2ff instances and the scan lockup latch. SRAM clock pins are taken
# from the unit gates and are listed apart without a verdict.
import argparse
import collections
import json
import re
import sys
from pathlib import Path

import openroad
from openroad import Design, Tech

GATE_CELL     = "sg13g2_slgcp_1"
UNIT_GATE     = re.compile(r"^u_cg_(\w+)\.u_cell$")
SYNCHRONIZERS = {"sync_2ff", "reset_sync"}
LOCKUP_LATCH  = re.compile(r"^scan_lockup_\d+$")
CLASSES       = ["unit and group", "unit only", "group only", "none"]
FAILING       = {"unit only", "none"}

parser = argparse.ArgumentParser(description="Clock gates ahead of every register of a routed database")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True, help="folder for the table")
parser.add_argument("--damage", help="write a copy with one group-gated register on the root clock net, then stop")
args = parser.parse_args()

sys.stdout.reconfigure(line_buffering=True)
folder = Path(args.out)
folder.mkdir(parents=True, exist_ok=True)


# ---------------------------------------------------------------------------
# RTL hierarchy
# ---------------------------------------------------------------------------
design = json.loads(Path("design.json").read_text())
sources = {}
for path in design["files"]:
    text = re.sub(r"//.*", "", Path(path).read_text())
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", text, re.M | re.S):
        sources[name] = body

instance_pattern = re.compile(r"\b(%s)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(" % "|".join(sources))
children = {name: {instance: module for module, instance in instance_pattern.findall(body)}
            for name, body in sources.items()}


def hierarchy(name):
    """Path components of an instance name, brackets kept whole."""
    return re.findall(r"(?:\\.|[^.\[])+(?:\[[^\]]*\])*", name)


def in_synchronizer(name):
    """True when an RTL instance of a synchronizer module lies on the instance's path."""
    module = design["top"]
    for component in hierarchy(name)[:-1]:
        child = children.get(module, {}).get(re.sub(r"\[.*", "", component))
        if child is None:
            continue
        module = child
        if module in SYNCHRONIZERS:
            return True
    return False


# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
tech = Tech()
session = Design(tech)
session.evalTclString(f"read_db {args.odb}")
block = openroad.get_db_block()


def clock_term(inst):
    """The clock pin of a register, latch or SRAM, or None for other cells."""
    master = inst.getMaster()
    if master.getName() == GATE_CELL:
        return None
    if master.isBlock():
        return next((term for term in inst.getITerms()
                     if term.getMTerm().getSigType() == "CLOCK" or term.getMTerm().getName().endswith("CLK")), None)
    for pin in ("CLK", "GATE", "GATE_N"):
        term = inst.findITerm(pin)
        if term is not None:
            return term
    return None


def is_repeater(inst):
    master = inst.getMaster()
    signals = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
    inputs = [term for term in signals if term.getIoType() == "INPUT"]
    outputs = [term for term in signals if term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not master.isBlock()


def walk(term):
    """Gates from the pin back to the port, nearest first, and the port or the cell where the walk stopped."""
    gates = []
    net = term.getNet()
    for _ in range(200):
        if net is None:
            return gates, "unconnected"
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return gates, ports[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return gates, f"undriven net {net.getName()}"
        inst = driver.getInst()
        if inst.getMaster().getName() == GATE_CELL:
            gates.append(inst.getName())
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            source = next(term for term in inst.getITerms()
                          if term.isInputSignal() and term.getMTerm().getSigType() not in ("POWER", "GROUND"))
            net = source.getNet()
        else:
            return gates, f"{inst.getName()} ({inst.getMaster().getName()})"
    return gates, "loop"


def classify(gates):
    unit = any(UNIT_GATE.match(gate) for gate in gates)
    group = any(not UNIT_GATE.match(gate) for gate in gates)
    return CLASSES[0] if unit and group else CLASSES[1] if unit else CLASSES[2] if group else CLASSES[3]


def unit_of(name):
    first = hierarchy(name)[0]
    return first if len(hierarchy(name)) > 1 else "(top)"


rows = []
for inst in block.getInsts():
    term = clock_term(inst)
    if term is None:
        continue
    name = inst.getName()
    master = inst.getMaster()
    gates, root = walk(term)
    if master.isBlock():
        kind = "sram"
    elif LOCKUP_LATCH.match(name) or in_synchronizer(name):
        kind = "exempt"
    else:
        kind = "latch" if term.getMTerm().getName() != "CLK" else "flop"
    rows.append({"name": name, "master": master.getName(), "pin": term.getMTerm().getName(), "kind": kind,
                 "class": classify(gates), "gates": gates, "root": root, "unit": unit_of(name)})


# ---------------------------------------------------------------------------
# Damaged copy
# ---------------------------------------------------------------------------
# The first group-gated register by name has its clock pin moved onto the
# net of the clock port that feeds it.
if args.damage:
    victim = min((row for row in rows if row["kind"] == "flop" and row["class"] == CLASSES[0]),
                 key=lambda row: row["name"])
    term = clock_term(block.findInst(victim["name"]))
    root_net = block.findBTerm(victim["root"]).getNet()
    term.disconnect()
    term.connect(root_net)
    session.evalTclString(f"write_db {args.damage}")
    print(f"clock_gates: {victim['name']} clock moved onto {root_net.getName()}, written to {args.damage}")
    sys.exit(0)


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
registers = [row for row in rows if row["kind"] in ("flop", "latch")]
exempt = [row for row in rows if row["kind"] == "exempt"]
srams = [row for row in rows if row["kind"] == "sram"]
offending = [row for row in registers if row["class"] in FAILING]
unreached = [row for row in rows if not block.findBTerm(row["root"])]

lines = [
    "Clock gates ahead of every register",
    "",
    f"database     {args.odb}",
    "rule         every register behind a register-group gate, synchronizers and lockup latch exempt",
    f"registers    {len(registers)} checked, {len(exempt)} exempt, {len(srams)} SRAM clock pins",
    "",
    "Registers by class and clock port.",
    "",
    f"{'class':<18}{'clk':>8}{'axi_clk':>9}{'other':>7}{'total':>8}  verdict",
]
for name in CLASSES:
    members = [row for row in registers if row["class"] == name]
    by_root = collections.Counter(row["root"] if row["root"] in ("clk", "axi_clk") else "other" for row in members)
    verdict = "fail" if name in FAILING and members else "pass"
    lines.append(f"{name:<18}{by_root['clk']:>8}{by_root['axi_clk']:>9}{by_root['other']:>7}{len(members):>8}  {verdict}")
exempt_by_class = collections.Counter(row["class"] for row in exempt)
lines.append(f"{'exempt':<18}{'':>8}{'':>9}{'':>7}{len(exempt):>8}  "
             + ", ".join(f"{count} {name}" for name, count in sorted(exempt_by_class.items())))

lines += ["", "Registers by unit and class, exempt registers apart.", "",
          f"{'unit':<22}" + "".join(f"{name:>16}" for name in CLASSES) + f"{'exempt':>9}"]
units = sorted({row["unit"] for row in registers + exempt})
for unit in units:
    counts = collections.Counter(row["class"] for row in registers if row["unit"] == unit)
    spared = sum(row["unit"] == unit for row in exempt)
    lines.append(f"{unit:<22}" + "".join(f"{counts[name]:>16}" for name in CLASSES) + f"{spared:>9}")

lines += ["", "SRAM clock pins, listed without a verdict.", "",
          f"{'macro pin':<44}{'class':<18}gates, port first"]
for row in sorted(srams, key=lambda row: row["name"]):
    lines.append(f"{row['name'] + '.' + row['pin']:<44}{row['class']:<18}{' '.join(reversed(row['gates'])) or '-'}")

lines += ["", "Exempt registers.", ""]
lines += [f"  {row['name']:<66}{row['class']:<16}{row['root']}" for row in sorted(exempt, key=lambda row: row["name"])]

lines += ["", f"Offending registers ({len(offending)}).", "",
          f"  {'register':<66}{'class':<12}{'port':<10}gates, port first"]
lines += [f"  {row['name']:<66}{row['class']:<12}{row['root']:<10}{' '.join(reversed(row['gates'])) or '-'}"
          for row in sorted(offending, key=lambda row: row["name"])]

failures = []
if offending:
    failures.append(f"{len(offending)} registers behind no gate or their unit gate alone")
if unreached:
    failures.append(f"{len(unreached)} clock pins do not reach a clock port, first {unreached[0]['name']} "
                    f"at {unreached[0]['root']}")
if not registers:
    failures.append("no register found")
lines.append("")
lines += [f"FAIL  {failure}" for failure in failures]
lines.append(f"clock gates: {'FAIL' if failures else 'PASS'}")
(folder / "clock_gates.txt").write_text("\n".join(lines) + "\n")

counts = collections.Counter(row["class"] for row in registers)
print("clock_gates: " + ", ".join(f"{name} {counts[name]}" for name in CLASSES)
      + f", exempt {len(exempt)}, SRAM pins {len(srams)}")
for row in sorted(offending, key=lambda row: row["name"])[:20]:
    print(f"clock_gates: offending {row['name']} ({row['class']}, {row['root']})")
for failure in failures:
    print(f"clock_gates: FAIL {failure}")
print(f"clock_gates: {'FAIL' if failures else 'PASS'}, see {folder / 'clock_gates.txt'}")
sys.exit(1 if failures else 0)
