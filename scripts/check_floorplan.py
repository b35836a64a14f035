# ---------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import json
import math
import os
import re
import sys
import tomllib

import odb

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
UTILIZATION     = 53.0    # % of the core, final layout
UTILIZATION_TOL = 0.5     # points, from row and site rounding of the outline
GROWTH          = 1.47    # scan, tree and repair over the synthesized cells
PLACED_CEILING  = 53.5    # % before the tree, which only adds cells
ASPECT          = 4 / 3
DIE             = (2807.04, 2105.46)  # um, 541 rows of 5722 sites
OLD_DIE         = (2686.56, 2014.74)  # um, the outline fixed at RTL freeze
ASPECT_TOL      = 0.002
HALO            = 20.0    # um around every macro
EDGE_CLEARANCE  = 40.0    # um from a core edge unless flush
CHROMA_CHANNEL  = 120.0   # um, chroma row to luma row A
LUMA_CHANNEL    = 200.0   # um, luma row A to luma row B
COLUMN_GAP      = 100.0   # um between the bank columns
CHANNEL_DENSITY = 0.60    # grown unit area over the channel's rows
CHANNEL_SHARE   = 90.0    # % of a channel unit's registers inside it
PIN_STRIP       = 15.12   # um of rows along a bank pin edge kept for its drivers
MIDDLE_WINDOW   = 25.0    # um from the middle of the south edge for clk and rst_n
ROOT_DISTANCE   = 150.0   # um from a unit gate to its clock pin
SCAN_CHAINS     = 12
CHAIN_SPREAD    = 10.0    # % between the longest and the shortest chain
SIGNAL_LAYERS   = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS   = ["Metal1", "Metal5", "TopMetal1", "TopMetal2"]
FREE_TRACKS     = 60.0    # % of Metal5 tracks over a macro left to signals
TRACK_PITCH     = 0.42    # um, Metal5
TRACK_KEEP      = 0.345   # um from a strap edge to a track: spacing and half a wire
TAP_FRACTIONS   = [1 / 6, 1 / 2, 5 / 6]

# Macro roles: name pattern, group, orientation (R0 has its pins south)
MACROS = [
    ("u_ref_cache.u_bank_chroma*",    "chroma row", "R0"),
    ("u_ref_cache.u_bank_luma[01].*", "luma row A", "R0"),
    ("u_ref_cache.u_bank_luma[23].*", "luma row B", "MX"),
    ("u_ref_cache.u_tag_luma.*",      "tags",       "R0"),
    ("u_ref_cache.u_tag_chroma.*",    "tags",       "MX"),
    ("u_list_builder.u_list0.*",      "lists",      "MX"),
    ("u_list_builder.u_list1.*",      "lists",      "R0"),
    ("u_pred_out.u_out0.*",           "outputs",    "MX"),
    ("u_pred_out.u_out1.*",           "outputs",    "R0"),
]

# Pin sides: name pattern, edge
PINS = [
    ("clk",    "south"),
    ("rst_n",  "south"),
    ("cmd_*",  "west"),
    ("axi_*",  "north"),
    ("pred_*", "east"),
    ("scan_*", "south"),
]


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        if not ok:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name:<24} {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def gap(a, b):
    """Clear distance between two boxes, negative when they overlap."""
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
def check_outline(block, report, stat_path):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    ratio = die_w / die_h
    report.item("outline", abs(ratio - ASPECT) <= ASPECT_TOL
                and abs(die_w - DIE[0]) <= 1e-3 and abs(die_h - DIE[1]) <= 1e-3,
                f"die {die_w:.2f} x {die_h:.2f} um against {DIE[0]} x {DIE[1]}, ratio {ratio:.4f} against 4:3")

    cell_area, macro_area = cell_areas(block)

    with open(stat_path) as handle:
        stat = json.load(handle)
    synthesized = next(iter(stat["modules"].values()))["area"]
    planned = 100.0 * (GROWTH * synthesized + macro_area) / core_area
    report.item("utilization planned", abs(planned - UTILIZATION) <= UTILIZATION_TOL,
                f"{planned:.2f}% from {synthesized:.0f} um2 synthesized x {GROWTH} and "
                f"{macro_area:.0f} um2 of macros, target {UTILIZATION}% +/- {UTILIZATION_TOL}")
    placed = 100.0 * (cell_area + macro_area) / core_area
    report.item("utilization placed", placed <= PLACED_CEILING,
                f"{placed:.2f}% with {cell_area:.0f} um2 of cells, at most {PLACED_CEILING}% before the tree")
    return die, core


def cell_areas(block):
    """Standard-cell and macro area in um2, fillers and antenna diodes left out."""
    macro_area = cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            cell_area += area
    return cell_area, macro_area


def check_final_utilization(final, report):
    core = box_um(final, final.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area, macro_area = cell_areas(final)
    final_utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = UTILIZATION - UTILIZATION_TOL, UTILIZATION + UTILIZATION_TOL
    report.item("utilization final", low <= final_utilization <= high,
                f"{final_utilization:.2f}% with {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
                f"over {core_area:.0f} um2 of core, against {low} to {high}%")


# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
def check_macros(block, report, die, core):
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    boxes = {name: box_um(block, inst.getBBox()) for name, inst in macros.items()}
    groups = {}

    roles = {}
    for name in sorted(macros):
        role = next(((group, orient) for pattern, group, orient in MACROS if fnmatch.fnmatchcase(name, pattern)), None)
        if role is None:
            report.item("macro role", False, f"{name} has no place in the plan")
            continue
        roles[name] = role
        groups.setdefault(role[0], []).append(name)

    wrong = [f"{name} {macros[name].getOrient()}" for name, (group, orient) in roles.items()
             if macros[name].getOrient() != orient]
    report.item("macro orientation", not wrong and len(roles) == len(macros),
                ", ".join(wrong) if wrong else f"{len(roles)} macros face their logic")

    # Halo and keep-out
    bad_halo = []
    for name, inst in macros.items():
        halo = inst.getHalo()
        values = [microns(block, v) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] if halo else []
        if len(values) != 4 or min(values) < HALO:
            bad_halo.append(name)
    report.item("macro halo", not bad_halo, ", ".join(bad_halo) if bad_halo else f"{HALO} um on every side")

    keep_out = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in boxes.values()]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_um(block, inst.getBBox())
        if any(gap(cell, zone) < -1e-3 for zone in keep_out):
            intruders += 1
    rows = sum(1 for row in block.getRows()
               if any(gap(box_um(block, row.getBBox()), zone) < -1e-3 for zone in keep_out))
    report.item("macro keep-out", intruders == 0 and rows == 0,
                f"{intruders} cells and {rows} rows inside a halo")

    edge = []
    off_grid = []
    for name, b in boxes.items():
        for distance in (b[0] - core[0], core[2] - b[2], b[1] - core[1], core[3] - b[3]):
            if distance < -1e-3 or 1e-3 < distance < EDGE_CLEARANCE - 1e-3:
                edge.append(f"{name} {distance:.2f} um")
        location = macros[name].getLocation()
        if any(v % 5 for v in location):
            off_grid.append(name)
    report.item("macro edge rule", not edge, ", ".join(edge) if edge else
                f"flush or at least {EDGE_CLEARANCE} um from every core edge")
    report.item("macro grid", not off_grid, ", ".join(off_grid) if off_grid else "on the 5 nm manufacturing grid")

    close = [f"{a} {b}" for a in boxes for b in boxes if a < b and gap(boxes[a], boxes[b]) < 2 * HALO - 1e-3]
    report.item("macro spacing", not close, ", ".join(close) if close else f"at least two halos apart")

    # Bank cluster
    def rows_of(group):
        return sorted((boxes[name] for name in groups.get(group, [])), key=lambda b: b[0])

    chroma, luma_a, luma_b = rows_of("chroma row"), rows_of("luma row A"), rows_of("luma row B")
    if len(chroma) == 2 and len(luma_a) == 2 and len(luma_b) == 2:
        flush = max(abs(core[3] - b[3]) for b in chroma) <= 1e-3
        chroma_channel = min(c[1] for c in chroma) - max(a[3] for a in luma_a)
        luma_channel = min(a[1] for a in luma_a) - max(b[3] for b in luma_b)
        columns = [row[1][0] - row[0][2] for row in (chroma, luma_a, luma_b)]
        aligned = all(abs(row[0][0] - chroma[0][0]) <= 1e-3 for row in (luma_a, luma_b))
        north = (min(b[1] for b in luma_b) + core[3]) / 2 > (core[1] + core[3]) / 2
        ok = (flush and chroma_channel >= CHROMA_CHANNEL - 1e-3 and luma_channel >= LUMA_CHANNEL - 1e-3
              and all(abs(c - COLUMN_GAP) <= 1.0 for c in columns) and aligned and north)
        report.item("bank cluster", ok,
                    f"chroma row {'flush' if flush else 'not flush'} with the north edge, channels "
                    f"{chroma_channel:.1f} and {luma_channel:.1f} um, column gap {min(columns):.1f} to "
                    f"{max(columns):.1f} um, {'aligned' if aligned else 'not aligned'}, "
                    f"{'north' if north else 'not north'} of the core's middle")
    else:
        report.item("bank cluster", False, "the six banks do not form three rows of two")
        return

    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    tags = [boxes[name] for name in groups.get("tags", [])]
    west_column = luma_b[0]
    ok = len(tags) == 2 and all(t[3] <= west_column[1] - 2 * HALO + 1e-3 and t[0] >= west_column[0] - 1e-3
                                and t[2] <= west_column[2] + 1e-3 for t in tags)
    report.item("tag RAMs", ok, "below the west end of luma row B" if ok else "not below the west end of luma row B")
    lists = [boxes[name] for name in groups.get("lists", [])]
    ok = len(lists) == 2 and all(b[2] <= middle_x and b[3] <= middle_y for b in lists)
    report.item("list RAMs", ok, "in the south-west" if ok else "not in the south-west")
    outputs = [boxes[name] for name in groups.get("outputs", [])]
    ok = len(outputs) == 2 and all(b[0] >= middle_x and b[3] <= middle_y for b in outputs)
    report.item("output RAMs", ok, "in the south-east" if ok else "not in the south-east")
    return west_column


# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
def check_channels(block, report, channels_path):
    banks = {name: box_um(block, block.findInst(f"u_ref_cache.u_bank_{name}.u_macro").getBBox())
             for name in ("chroma0", "chroma1", "luma0", "luma2")}
    boxes = {
        "chroma": (banks["chroma0"][0], banks["luma0"][3], banks["chroma1"][2], banks["chroma0"][1]),
        "luma":   (banks["chroma0"][0], banks["luma2"][3], banks["chroma1"][2], banks["luma0"][1]),
    }
    with open(channels_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "channel" or len(lines) != 3:
        report.item("channel table", False, f"{channels_path} does not hold the two channels")
        return
    for name, pattern, unit, grown, rows, density, strips, height in lines[1:]:
        box = boxes[name]
        measured = box[3] - box[1]
        row_area = (measured - 2 * HALO - int(strips) * PIN_STRIP) * (box[2] - box[0])
        load = float(grown) / row_area
        report.item(f"{name} channel", abs(measured - float(height)) <= 1e-2 and load <= CHANNEL_DENSITY + 1e-3,
                    f"{measured:.2f} um for {float(unit):.0f} um2 of units, grown to {float(grown):.0f} um2 "
                    f"over {row_area:.0f} um2 of rows ({load:.3f}, at most {CHANNEL_DENSITY})")
        members = [inst for inst in block.getInsts()
                   if re.search(pattern, inst.getName()) and inst.getMaster().isSequential()]
        inside = 0
        for inst in members:
            cell = box_um(block, inst.getBBox())
            x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
            inside += box[0] <= x <= box[2] and box[1] <= y <= box[3]
        share = 100.0 * inside / len(members) if members else 0.0
        report.item(f"{name} channel units", share >= CHANNEL_SHARE,
                    f"{inside} of {len(members)} registers of {pattern} inside ({share:.1f}%, "
                    f"at least {CHANNEL_SHARE}%)")


# ---------------------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------------------
def check_pins(block, report, die, west_column):
    wrong_side = []
    wrong_layer = []
    die_w = die[2] - die[0]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((edge for pattern, edge in PINS if fnmatch.fnmatchcase(name, pattern)), None)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                b = box_um(block, box)
                distances = {"west": b[0] - die[0], "east": die[2] - b[2], "south": b[1] - die[1], "north": die[3] - b[3]}
                edge = min(distances, key=distances.get)
                centre = ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)
                ok = side == edge and distances[edge] <= 1.0
                if name.startswith("axi_") and west_column is not None:
                    ok = ok and b[2] <= west_column[0] - HALO
                if name in ("clk", "rst_n"):
                    ok = ok and abs(centre[0] - die_w / 2) <= MIDDLE_WINDOW
                if not ok:
                    wrong_side.append(f"{name} ({edge})")
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    wrong_layer.append(f"{name} ({box.getTechLayer().getName()})")
    report.item("pin sides", not wrong_side, ", ".join(wrong_side[:8]) if wrong_side else
                "commands west, AXI north over the west channel, prediction east, test south, clock and reset south middle")
    report.item("pin layers", not wrong_layer, ", ".join(wrong_layer[:8]) if wrong_layer else "Metal1 to Metal5")


def check_roots(block, report):
    pins = {}
    for name in ("clk", "axi_clk"):
        bterm = block.findBTerm(name)
        if bterm is not None:
            b = box_um(block, bterm.getBBox())
            pins[name] = ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)
    far = []
    gates = 0
    for inst in block.getInsts():
        if inst.getMaster().getName() != "sg13g2_slgcp_1" or not fnmatch.fnmatchcase(inst.getName(), "u_cg_*.u_cell"):
            continue
        gates += 1
        clock = inst.findITerm("CLK").getNet()
        pin = pins.get(clock.getName() if clock else "")
        b = box_um(block, inst.getBBox())
        distance = math.hypot((b[0] + b[2]) / 2 - pin[0], (b[1] + b[3]) / 2 - pin[1]) if pin else math.inf
        if distance > ROOT_DISTANCE:
            far.append(f"{inst.getName()} {distance:.0f} um")
    report.item("unit gates at the root", gates > 0 and not far, ", ".join(far) if far else
                f"{gates} unit gates within {ROOT_DISTANCE:.0f} um of their clock pin")


def check_layers(block, report, settings_path):
    with open(settings_path) as handle:
        text = handle.read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)\s+-clock\s+(\w+)-(\w+)", text)
    ok = bool(match) and all(layer in SIGNAL_LAYERS for layer in match.groups())
    report.item("routing layers", ok, f"signals {match.group(1)}-{match.group(2)}, clocks "
                f"{match.group(3)}-{match.group(4)} in {settings_path}" if match else f"no set_routing_layers in {settings_path}")

    high_signal = 0
    decoder = odb.dbWireDecoder()
    wire_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.RECT)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in wire_ops and decoder.getLayer().getName() not in SIGNAL_LAYERS:
                high_signal += 1
    stray_supply = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() not in SUPPLY_LAYERS:
                    stray_supply.add(box.getTechLayer().getName())
    report.item("wire layers", high_signal == 0 and not stray_supply,
                f"{high_signal} signal shapes above Metal5, supply only on {', '.join(SUPPLY_LAYERS)}"
                + (f", also on {', '.join(sorted(stray_supply))}" if stray_supply else ""))


def check_macro_tracks(block, report):
    worst = (100.0, "")
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "Metal5":
                    straps.append(box_um(block, box))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        b = box_um(block, inst.getBBox())
        tracks = math.floor((b[3] - b[1]) / TRACK_PITCH)
        blocked = 0
        for k in range(tracks):
            y = b[1] + (k + 0.5) * TRACK_PITCH
            for s in straps:
                if s[0] < b[2] and s[2] > b[0] and s[1] - TRACK_KEEP < y < s[3] + TRACK_KEEP:
                    blocked += 1
                    break
        free = 100.0 * (tracks - blocked) / tracks
        if free < worst[0]:
            worst = (free, inst.getName())
    report.item("Metal5 over macros", worst[0] >= FREE_TRACKS,
                f"at least {worst[0]:.1f}% of tracks free ({worst[1]}), against {FREE_TRACKS}%")


# ---------------------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------------------
def check_taps(block, report, die, signoff_path, sources_hint):
    with open(signoff_path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    die_w = die[2] - die[0]
    for net_name in ("VDD", "VSS"):
        points = sources.get(net_name, [])
        net = block.findNet(net_name)
        shapes = []
        if net is not None:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                        shapes.append(box_um(block, box))
        on_grid = [p for p in points if p[0] == "TopMetal2" and
                   any(s[0] <= p[1] <= s[2] and s[1] <= p[2] <= s[3] for s in shapes)]
        north = sorted(p[1] for p in on_grid if p[2] > (die[1] + die[3]) / 2 and die[3] - p[2] <= EDGE_CLEARANCE)
        south = sorted(p[1] for p in on_grid if p[2] < (die[1] + die[3]) / 2 and p[2] - die[1] <= EDGE_CLEARANCE)
        wanted = [die[0] + f * die_w for f in TAP_FRACTIONS]
        ok = (len(points) == 6 and len(north) == 3 and len(south) == 3 and
              all(abs(x - w) <= 1.0 for edge in (north, south) for x, w in zip(edge, wanted)))
        detail = (f"{len(on_grid)} of {len(points)} sources on its TopMetal2 wires, "
                  f"{len(north)} north and {len(south)} south at 1/6, 1/2 and 5/6 of the die width")
        if not ok:
            detail += f"; the pdn stage gives the lines for this outline in {sources_hint}"
        report.item(f"supply taps {net_name}", ok, detail)


# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
LINK_CELLS = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
LOCKUP_CELL = "sg13g2_dllrq_1"
CLOCK_ROOTS = {"clk": "core_clk", "axi_clk": "axi_clk"}
DOMAIN_ORDER = ["core_clk", "axi_clk"]


def link_targets(net, seen, lockups):
    """Scan inputs and scan_out ports that a net reaches through buffers and lockup latches."""
    targets = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        through = LINK_CELLS.match(master) or (master == LOCKUP_CELL and term.getMTerm().getName() == "D")
        if through and inst.getName() not in seen:
            seen.add(inst.getName())
            output = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                reached = link_targets(output.getNet(), seen, lockups)
                if reached and master == LOCKUP_CELL:
                    lockups.append(inst)
                targets += reached
        elif term.getMTerm().getName() == "SCD":
            targets.append(("flop", inst))
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            targets.append(("port", bterm.getName()))
    return targets


def clock_root(net, cache):
    """The clock port behind a clock net, through the tree's buffers and gates."""
    name = net.getName() if net else ""
    if name in cache:
        return cache[name]
    root, walked = None, []
    while net is not None and len(walked) < 64:
        walked.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            root = CLOCK_ROOTS.get(ports[0])
            break
        driver = net.getFirstOutput()
        if driver is None:
            break
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        net = source.getNet() if source else None
    for walked_name in walked:
        cache[walked_name] = root
    return root


def lockup_fault(latch, launch_clock, cache):
    """Why a lockup latch cannot hold the launching domain's last bit, or None."""
    gate = latch.findITerm("GATE_N").getNet()
    if clock_root(gate, cache) != launch_clock:
        return f"{latch.getName()} is clocked by {clock_root(gate, cache)}, not {launch_clock}"
    release = latch.findITerm("RESET_B").getNet()
    driver = release.getFirstOutput() if release else None
    if driver is None or driver.getInst().getMaster().getName() != "sg13g2_tiehi":
        return f"{latch.getName()} has RESET_B not tied high"
    return None


def stitched_chains(block):
    """Chains traced from scan_in to scan_out, or None for an unstitched database.

    Each chain is {length, domains (in shift order), last, faults}."""
    chains, cache = [], {}
    for number in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{number}]")
        net = bterm.getNet() if bterm else None
        if net is None or not link_targets(net, set(), []):
            return None
        flops, faults, domains = [], [], []
        while True:
            lockups = []
            targets = link_targets(net, set(), lockups)
            if len(targets) != 1 or (targets[0][0] == "port" and targets[0][1] != f"scan_out[{number}]") \
                    or len(flops) > 100000:
                faults.append(f"chain {number} splits or ends after {len(flops)} flops")
                break
            kind, target = targets[0]
            clock = clock_root(target.findITerm("CLK").getNet(), cache) if kind == "flop" else None
            launch = domains[-1] if domains else None
            if kind == "flop" and clock != launch:
                domains.append(str(clock))
            crossing = kind == "flop" and launch is not None and clock != launch
            if crossing and len(lockups) != 1:
                faults.append(f"chain {number} passes from {launch} to {clock} after {len(flops)} flops "
                              f"through {len(lockups)} lockup latches")
            elif not crossing and lockups:
                faults.append(f"chain {number} has a lockup latch after {len(flops)} flops within one domain")
            elif crossing:
                fault = lockup_fault(lockups[0], launch, cache)
                if fault:
                    faults.append(f"chain {number}: {fault}")
            if kind == "port":
                break
            flops.append(target)
            net = target.findITerm("Q").getNet()
            if net is None:
                faults.append(f"chain {number} ends at {target.getName()}, whose Q is open")
                break
        chains.append({"length": len(flops), "domains": domains,
                       "last": flops[-1].getName() if flops else "", "faults": faults})
    return chains


def planned_chains(plan_path):
    """The chains that the stitch stage builds from the plan's flops.

    The plan keeps each domain apart. The stitch stage gives every chain the
    total divided by the chain count, give or take one flop, and lets the
    domains fill the chains in turn."""
    with open(plan_path) as handle:
        text = handle.read()
    counts = {}
    for block_text in re.split(r"(?m)^Scan chain ", text)[1:]:
        length = int(re.search(r"has (\d+) cells", block_text).group(1))
        clocks = set(re.findall(r"\((\w+), (?:rising|falling)\)", block_text))
        if len(clocks) != 1:
            raise ValueError(f"a planned chain holds clocks {sorted(clocks)}")
        clock = clocks.pop()
        counts[clock] = counts.get(clock, 0) + length
    total = sum(counts.values())
    targets = [total // SCAN_CHAINS + (number < total % SCAN_CHAINS) for number in range(SCAN_CHAINS)]
    chains = [{"length": 0, "domains": [], "last": "", "faults": []} for _ in targets]
    number = 0
    for clock in sorted(counts, key=lambda name: DOMAIN_ORDER.index(name) if name in DOMAIN_ORDER else 99):
        left = counts[clock]
        while left:
            size = min(left, targets[number] - chains[number]["length"])
            chains[number]["length"] += size
            chains[number]["domains"].append(clock)
            left -= size
            if chains[number]["length"] == targets[number] and number < SCAN_CHAINS - 1:
                number += 1
    return chains


def check_scan(block, report, plan_path, chains_path):
    plain = sum(1 for inst in block.getInsts()
                if re.match(r"sg13g2_dfrbp", inst.getMaster().getName()))
    scan = sum(1 for inst in block.getInsts() if re.match(r"sg13g2_sdf", inst.getMaster().getName()))
    report.item("scan flops", plain == 0 and scan > 0, f"{scan} scan flops, {plain} flops without scan")

    # Stitched chains come from the database that holds them. Before the
    # stitch stage only the plan exists, and the chains are those that the
    # stitch stage will build from it.
    chains, source = None, None
    for path, candidate in chains_path:
        chains = stitched_chains(candidate)
        if chains is not None:
            source = f"stitched in {path}"
            break
    if chains is None:
        try:
            chains = planned_chains(plan_path)
        except (OSError, ValueError, AttributeError) as error:
            report.item("scan chains", False, f"no stitched chain and no usable chain plan: {error}")
            return
        source = f"derived from the domains planned in {plan_path}, as no stitched database of this placement was found"
    report.note("scan chain source", source)

    faults = [fault for chain in chains for fault in chain["faults"]]
    traced = "traced from scan_in to scan_out" if source.startswith("stitched") else "from the plan"
    report.item("scan chains", len(chains) == SCAN_CHAINS and not faults,
                "; ".join(faults) if faults else f"{len(chains)} chains, {traced}")

    # A chain crosses only when a domain runs out part way through it, so
    # there are at most one crossing chain fewer than domains, each crossing
    # once.
    domains = {clock for chain in chains for clock in chain["domains"]}
    crossing = [number for number, chain in enumerate(chains) if len(chain["domains"]) > 1]
    once = all(len(chain["domains"]) == len(set(chain["domains"])) <= 2 for chain in chains)
    report.item("chain crossings", once and len(crossing) <= max(len(domains) - 1, 0) and "None" not in domains,
                ", ".join(f"chain {number} from {' to '.join(chains[number]['domains'])}, once"
                          for number in crossing) or "every chain in one clock domain")

    ends = [chain["last"] for chain in chains if chain["last"].endswith("stage1_reg")]
    report.item("scan chain ends", not ends, ", ".join(ends) if ends else
                "no chain ends on the first stage of a synchronizer")

    lengths = [chain["length"] for chain in chains]
    if lengths and max(lengths):
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        report.item("chain lengths", spread <= CHAIN_SPREAD,
                    f"{min(lengths)} to {max(lengths)} flops, {spread:.1f}% apart, against {CHAIN_SPREAD}%")


# ---------------------------------------------------------------------------
# Damaged copy for the check's own test
# ---------------------------------------------------------------------------
def damage(block, path):
    inst = block.findInst("u_ref_cache.u_bank_luma2.u_macro")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setLocation(x - 10 * block.getDbUnitsPerMicron(), y)
    inst.setPlacementStatus("FIRM")
    print(f"damaged: {inst.getName()} turned to R0 and moved 10 um west")
    odb.write_db(block.getDataBase(), path)


def damage_outline(block, path):
    """A copy whose die and core are those of the RTL-freeze outline."""
    dbu = block.getDbUnitsPerMicron()
    margin = microns(block, block.getCoreArea().xMin() - block.getDieArea().xMin())
    width, height = (round(v * dbu) for v in OLD_DIE)
    inset = round(margin * dbu)
    block.setDieArea(odb.Rect(0, 0, width, height))
    block.setCoreArea(odb.Rect(inset, inset, width - inset, height - inset))
    print(f"damaged: die set to {OLD_DIE[0]} x {OLD_DIE[1]} um, core {margin} um inside it")
    odb.write_db(block.getDataBase(), path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/ardara_mc/place/place.odb")
    parser.add_argument("--stat", default="build/ardara_mc/synth/stat.json")
    parser.add_argument("--plan", default="build/ardara_mc/scan/dft_plan.rpt")
    parser.add_argument("--channels", default="build/ardara_mc/floorplan/channels.rpt")
    parser.add_argument("--settings", default="flow/kit.tcl")
    parser.add_argument("--signoff", default="signoff/ardara_mc.toml")
    parser.add_argument("--sources", default="build/ardara_mc/pdn/power_sources.toml")
    parser.add_argument("--chains", metavar="ODB",
                        help="stitched database to trace the chains in (default: the stitch stage's, if built)")
    parser.add_argument("--final", metavar="ODB", help="final database whose utilization is held to the band")
    parser.add_argument("--damage", metavar="ODB", help="write a damaged copy of the database and stop")
    parser.add_argument("--damage-outline", metavar="ODB",
                        help="write a copy at the RTL-freeze outline and stop")
    args = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if args.damage:
        damage(block, args.damage)
        return 0
    if args.damage_outline:
        damage_outline(block, args.damage_outline)
        return 0

    report = Report()
    die, core = check_outline(block, report, args.stat)
    if args.final:
        if not os.path.exists(args.final):
            sys.exit(f"floorplan check: {args.final} does not exist")
        final = odb.read_db(odb.dbDatabase.create(), args.final).getChip().getBlock()
        check_final_utilization(final, report)
    west_column = check_macros(block, report, die, core)
    check_channels(block, report, args.channels)
    check_pins(block, report, die, west_column)
    check_roots(block, report)
    check_layers(block, report, args.settings)
    check_macro_tracks(block, report)
    check_taps(block, report, die, args.signoff, args.sources)
    if args.chains and not os.path.exists(args.chains):
        sys.exit(f"floorplan check: {args.chains} does not exist")
    stitched = args.chains or os.path.join(os.environ.get("BUILD_DIR", "build/ardara_mc"), "stitch/stitch.odb")
    candidates = [(args.odb, block)]

    # A stitched database older than the placed one is left from an earlier run.
    if (os.path.exists(stitched) and os.path.abspath(stitched) != os.path.abspath(args.odb)
            and (args.chains or os.path.getmtime(stitched) >= os.path.getmtime(args.odb))):
        candidates.append((stitched, odb.read_db(odb.dbDatabase.create(), stitched).getChip().getBlock()))
    check_scan(block, report, args.plan, candidates)
    print(f"floorplan check: {report.failed} failed" if report.failed else "floorplan check: all passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
