#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# margins.py : final stage figures against the flow's targets
# ---------------------------------------------------------------------------
# Run as: python3 scripts/margins.py FINAL_DIR
# The targets lie inside the specification's limits, so that the noise of a
# rebuild cannot turn sign-off's verdict. A missed target is reported, not
# fatal; a missing or unreadable figure stops the stage.
import sys
from pathlib import Path

# Figure files of the final stage's passes
PASSES = ["func", "shift", "func_typ"]

# Target lines: label, figures, how they combine, bound, target, unit scale,
# unit, decimals
TARGETS = [
    ("setup, slow corner",      ["setup_func_slow", "setup_shift_slow"],   "least",   ">=", 0.087, 1,    "ns", 3),
    ("hold, fast corner",       ["hold_func_fast", "hold_shift_fast"],     "least",   ">=", 0.020, 1,    "ns", 3),
    ("port register skew",      ["port_skew_slow_fast", "port_skew_typ"], "widest",  "<=", 0.45,  1,    "ns", 3),
    ("core insertion, slow",    ["insertion_slow"],                        "largest", "<=", 2.95,  1,    "ns", 3),
    ("clock-pin slew, typical", ["clock_pin_slew_typ"],                    "largest", "<=", 140,   1000, "ps", 1),
]


def read_figures(folder):
    figures = {}
    for name in PASSES:
        path = folder / f"margins_{name}.txt"
        if not path.is_file():
            sys.exit(f"margins: {path} is missing")
        for line in path.read_text().splitlines():
            words = line.split(maxsplit=2)
            try:
                value = float(words[1])
            except (IndexError, ValueError):
                sys.exit(f"margins: unread line in {path}: {line!r}")
            figures[words[0]] = (value, name.split("_")[0], words[2] if len(words) > 2 else "")
    return figures


def main():
    folder = Path(sys.argv[1])
    figures = read_figures(folder)

    rows = []
    missed = []
    for label, names, combine, bound, target, scale, unit, decimals in TARGETS:
        absent = [name for name in names if name not in figures]
        if absent:
            sys.exit(f"margins: no figure {', '.join(absent)} in {folder}")
        found = [figures[name] for name in names]
        if combine == "least":
            value, mode, where = min(found)
            where = f"{mode}: {where}"
        elif combine == "widest":
            value, mode, where = max(found, key=lambda figure: abs(figure[0]))
            where = f"{'early' if value < 0 else 'late'}, {where}"
            value = abs(value)
        else:
            value, mode, where = max(found)
        value *= scale
        met = value >= target if bound == ">=" else value <= target
        if not met:
            missed.append(label)
        sign = "+" if combine == "least" else ""
        rows.append(f"{label:<26}{value:>{sign}9.{decimals}f} {unit}  {bound} {target:<7g}{'met' if met else 'MISSED':<8}{where}")

    lines = ["margins: flow targets on the final layout",
             f"{'target':<26}{'figure':>12}  {'bound':<10}{'result':<8}where"]
    lines += rows
    if missed:
        lines.append(f"margins: {len(missed)} of {len(TARGETS)} targets missed: {', '.join(missed)}")
    else:
        lines.append(f"margins: all {len(TARGETS)} targets met")
    text = "\n".join(lines) + "\n"
    (folder / "margins.rpt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
