# ---------------------------------------------------------------------------
# ir_report.py : static IR drop of each rail at scaled full load
# ---------------------------------------------------------------------------
import argparse
import csv
import re
import statistics
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_report import CORNERS, load_corner, read_functional_sdc, session  # noqa: E402

RAILS       = ("VDD", "VSS")
COVERED_PCT = 95.0        # pins with activity from the file, as sign-off asks of its workload

# Power of every instance, the macros' share and the scaled figure handed to
# the grid analysis. Totals are in watts.
POWER_TCL = r"""
set scene [sta::cmd_scene]
set total 0.0
set macros 0.0
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    set db [sta::sta_to_db_inst $inst]
    psm::set_inst_power $db $scene [expr {%(scale)s * $power}]
    set total [expr {$total + $power}]
    if {[[$db getMaster] isBlock]} { set macros [expr {$macros + $power}] }
}
list $total $macros
"""


def read_config(path):
    """The [power] sources and the drop limit of the sign-off configuration and its includes."""
    config = tomllib.loads(Path(path).read_text())
    limits = {}
    for include in [config.get("include", [])] if isinstance(config.get("include"), str) else config.get("include", []):
        limits |= tomllib.loads(Path(include).read_text()).get("limits", {})
    limits |= config.get("limits", {})
    sources = config.get("power", {}).get("sources", {})
    return sources, limits.get("ir_drop_pct")


def feed_point_sizes(block, net_name, points):
    """The width of the wire under each feed point, or an error for a point on none."""
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        raise RuntimeError(f"the database has no net {net_name}")
    boxes = [box for swire in net.getSWires() for box in swire.getWires() if not box.isVia()]
    sizes = []
    for layer, x, y in points:
        px, py = round(x * dbu), round(y * dbu)
        under = [box for box in boxes if box.getTechLayer().getName() == layer
                 and box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax()]
        if not under:
            raise RuntimeError(f"feed point {layer} ({x}, {y}) lies on no {layer} wire of {net_name}")
        sizes.append(min(min(box.getDX(), box.getDY()) for box in under) / dbu)
    top = max(boxes, key=lambda box: box.getTechLayer().getRoutingLevel()).getTechLayer().getName()
    if any(layer != top for layer, _, _ in points):
        raise RuntimeError(f"the feed points of {net_name} must lie on its top layer {top}")
    return sizes


def rail_drop(voltages, supply, ground):
    """Worst and mean drop in volts over every supply pin, and the worst pin."""
    rows = list(csv.DictReader(open(voltages)))
    if not rows:
        raise RuntimeError(f"{voltages} holds no pin voltage")
    drops = [(float(row["Voltage"]) if ground else supply - float(row["Voltage"]), row) for row in rows]
    worst, row = max(drops, key=lambda drop: drop[0])
    where = f"{row['Instance']}/{row['Terminal']} at ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"
    return worst, statistics.fmean(drop for drop, _ in drops), where, len(rows)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each rail on a routed database")
    parser.add_argument("--odb", default="build/ardara_mc/final/final.odb")
    parser.add_argument("--config", default="signoff/ardara_mc.toml")
    parser.add_argument("--out", default="build/ardara_mc/ir")
    parser.add_argument("--corner", default="slow", choices=sorted(CORNERS))
    parser.add_argument("--scale", type=float, default=1.25, help="times full-load power")
    parser.add_argument("--activity", help="gate-level activity of the workload run (.vcd or .saif)")
    parser.add_argument("--scope", help="instance of the design in the activity file")
    parser.add_argument("--parasitics", default="extract", choices=["extract", "placement"])
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    failures = []
    results = {}
    lines = ["Static IR drop", ""]
    try:
        if not Path(args.odb).exists():
            raise RuntimeError(f"{args.odb} does not exist")
        sources, drop_pct = read_config(args.config)
        if drop_pct is None:
            raise RuntimeError(f"{args.config} and its includes give no [limits] ir_drop_pct")
        limit = drop_pct * args.scale
        if args.activity and not args.scope:
            raise RuntimeError("--activity needs --scope")
        volts = re.search(r"(\d+)p(\d+)V", CORNERS[args.corner][0])
        supply = float(f"{volts[1]}.{volts[2]}")

        import openroad
        tcl = session()
        (folder / "nominal.spef").unlink(missing_ok=True)
        parasitics = load_corner(tcl, args.corner, args.odb, args.parasitics, folder)
        if args.parasitics == "placement":
            failures.append("parasitics are placement estimates, so no figure is signed off")
        read_functional_sdc(tcl)
        block = openroad.get_db_block()

        # Activity
        if args.activity:
            reader = "read_saif" if args.activity.endswith(".saif") else "read_vcd"
            tcl(f"{reader} -scope {args.scope} {args.activity}")
            counts = tcl("sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end")
            pins = {source: int(count) for source, count in re.findall(r"^(\w+)\s+(\d+)$", counts, re.M)}
            covered = 100.0 * (1 - pins.get("unannotated", 0) / max(sum(pins.values()), 1))
            if covered < COVERED_PCT:
                raise RuntimeError(f"{args.activity} gives the activity of only {covered:.1f}% of the pins")
            activity = f"{args.activity} (scope {args.scope}, {covered:.1f}% of the pins)"
        else:
            activity = "report_power's default (inputs 0.1 a cycle, propagated)"
            failures.append("no activity of the workload run was given, so the drop is not at full load")
        tcl("report_power")
        total, macros = (float(value) for value in tcl(POWER_TCL % {"scale": args.scale}).split())
        if total <= 0.0:
            raise RuntimeError("the design draws no power")

        lines += [
            f"database     {args.odb}",
            f"corner       {args.corner}, {supply:.2f} V, parasitics {parasitics}",
            f"activity     {activity}",
            f"full load    {total * 1e3:.2f} mW, of which {macros * 1e3:.2f} mW in the SRAM macros",
            f"analysed at  {args.scale:.2f} times full load, {args.scale * total * 1e3:.2f} mW",
            f"feed points  [power] sources of {args.config}",
            f"limit        {limit:.2f}% of the supply on each rail ({drop_pct}% at full load times {args.scale:.2f})",
            "",
            f"The macros' {macros / total * 100:.1f}% of the power rests on the SRAM Liberty models, so every",
            "drop below is an estimate on those models.",
            "",
        ]

        # Rails
        for rail in RAILS:
            points = sources.get(rail, [])
            if not points:
                raise RuntimeError(f"{args.config} lists no feed point for {rail}")
            ground = rail == "VSS"
            level = 0.0 if ground else supply
            vsrc = folder / f"{rail}.vsrc"
            sizes = feed_point_sizes(block, rail, points)
            vsrc.write_text("".join(f"{x},{y},{size},{level}\n" for (_, x, y), size in zip(points, sizes)))
            voltages = folder / f"{rail}.voltage.csv"
            voltages.unlink(missing_ok=True)
            tcl(f"set_pdnsim_net_voltage -net {rail} -voltage {level}")
            tcl(f"analyze_power_grid -net {rail} -vsrc {vsrc} -voltage_file {voltages}")
            worst, mean, where, pins = rail_drop(voltages, supply, ground)
            results[rail] = (len(points), worst, mean, where, pins)
    except Exception as error:
        failures.append(f"could not run: {error}")

    if results:
        lines.append(f"{'rail':<6}{'feeds':>6}{'pins':>9}{'worst_mV':>10}{'worst_%':>9}"
                     f"{'mean_mV':>9}{'mean_%':>8}{'limit_%':>9}  worst pin")
    for rail, (feeds, worst, mean, where, pins) in results.items():
        worst_pct, mean_pct = worst / supply * 100, mean / supply * 100
        lines.append(f"{rail:<6}{feeds:>6}{pins:>9}{worst * 1e3:>10.1f}{worst_pct:>9.2f}"
                     f"{mean * 1e3:>9.1f}{mean_pct:>8.2f}{limit:>9.2f}  {where}")
        print(f"ir_report: {rail} worst {worst * 1e3:.1f} mV ({worst_pct:.2f}%), mean {mean * 1e3:.1f} mV "
              f"({mean_pct:.2f}%) at {args.scale:.2f} times full load, limit {limit:.2f}% (estimate on SRAM Liberty power)")
        if worst_pct > limit:
            failures.append(f"{rail} drops {worst_pct:.2f}% against {limit:.2f}% at {where}")

    lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append(f"ir report: {'FAIL' if failures else 'PASS'}, {round(time.time() - start)} s")
    (folder / "ir_report.txt").write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"ir_report: FAIL {failure}")
    print(f"ir_report: {'FAIL' if failures else 'PASS'}, see {folder / 'ir_report.txt'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
