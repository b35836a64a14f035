#!/usr/bin/env python3
"""Reads the report of the strict antenna deck and judges it.

The deck is the kit's antenna deck with a driver or diode counted only from
the metal that joins it (mk/antenna.mk makes it at run time). Its report
lists each gate whose cumulative metal ratio (Ant.b_LAYER) or via ratio
(Ant.d_VIA) is at or over the deck's limit, as a gate polygon with the
ratios as values.

The check fails on
- a report that is missing, cannot be parsed, or lacks any of the deck's
  31 categories (a run that stopped early);
- a gate whose cumulative metal ratio is over 220, which is 10% over the
  deck's limit of 200 (gates from 200 to 220 are listed, and pass);
- any item of any other category, the via ratios among them;
- a ratio value that cannot be read.

With --odb (run under openroad -python) each gate is named by the instance
that holds it. Usage:
    antenna_report.py REPORT.lyrdb [--odb FINAL.odb] [--out SUMMARY.txt]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METAL_LIMIT = 200.0
METAL_STANDING = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The cumulative ratio that each category of the deck tests
METAL_SUM = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                              "sum_m1_tm1", "sum_m1_tm2"]))
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{k}_{m}" for m in METALS for k in "be"]
              + [f"Ant.{k}_{v}" for v in VIAS for k in "df"] + ["Ant.g", "Ant.h", "Ant.i"])


def fail(message):
    print(f"antenna_report: FAIL {message}")
    sys.exit(1)


def parse(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    missing = [c for c in CATEGORIES if c not in categories]
    if missing:
        fail(f"{path} lacks the categories {', '.join(missing)}: the deck did not run to its end")
    items = []
    for item in root.find("items") if root.find("items") is not None else []:
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    fail(f"unreadable value '{text}' in {category}")
            elif text.startswith("polygon: ("):
                polygon = text
            else:
                fail(f"unparsed value '{text}' in {category}")
        if polygon is None:
            fail(f"an item of {category} has no polygon")
        items.append((category, polygon, values))
    return items


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon[len("polygon: ("):-1].split(";")]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def namer(odb_path):
    """Returns a function from a point in um to the instance that holds it."""
    if odb_path is None:
        return lambda x, y: "-"
    import odb
    block = odb.read_db(odb.dbDatabase.create(), odb_path).getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName(), inst.getMaster().getName()))

    def name(x, y):
        px, py = round(x * dbu), round(y * dbu)
        for x0, y0, x1, y1, inst, master in boxes:
            if x0 <= px <= x1 and y0 <= py <= y1:
                return f"{inst} ({master})"
        return "no instance"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--odb")
    parser.add_argument("--out")
    args = parser.parse_args()

    items = parse(args.report)
    name = namer(args.odb)
    worst = {}      # gate polygon -> (ratio, first layer over the limit)
    others = []
    for category, polygon, values in items:
        kind, _, layer = category.partition("_")
        if kind == "Ant.b" and layer in METAL_SUM:
            key = METAL_SUM[layer]
            if key not in values:
                fail(f"an item of {category} lacks its ratio {key}")
            ratio, first = values[key], METALS.index(layer)
            if polygon in worst:
                ratio, first = max(ratio, worst[polygon][0]), min(first, worst[polygon][1])
            worst[polygon] = (ratio, first)
        else:
            others.append((category, polygon))

    lines = []
    over = sorted(((r, METALS[l], p) for p, (r, l) in worst.items()), reverse=True)
    failed = 0
    for ratio, layer, polygon in over:
        x, y = centre(polygon)
        verdict = "over" if ratio > METAL_STANDING else "stands"
        failed += ratio > METAL_STANDING
        lines.append(f"gate at ({x:.2f}, {y:.2f}) in {name(x, y)}: cumulative ratio {ratio:.1f} "
                     f"from {layer} on, against {METAL_LIMIT:.0f} ({verdict})")
    for category, polygon in others:
        x, y = centre(polygon)
        lines.append(f"{category} at ({x:.2f}, {y:.2f}) in {name(x, y)}")
    failed += len(others)

    summary = (f"{len(items)} items, {len(over)} gates at or over the metal ratio limit of {METAL_LIMIT:.0f}, "
               f"{sum(r > METAL_STANDING for r, _, _ in over)} of them over {METAL_STANDING:.0f}, "
               f"{len(others)} items of other rules")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(summary + "\n" + "".join(line + "\n" for line in lines))
    for line in lines:
        print(f"antenna_report: {line}")
    if failed:
        fail(summary)
    print(f"antenna_report: PASS {summary}")


if __name__ == "__main__":
    main()
