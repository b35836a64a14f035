# ---------------------------------------------------------------------------
# drop_feed_points.py : sign-off configuration with one feed point a rail
# ---------------------------------------------------------------------------
import sys
import tomllib
from pathlib import Path

source, copy = sys.argv[1], Path(sys.argv[2])

# Every sources line keeps only its first (north-west) point.
lines = []
for line in Path(source).read_text().splitlines():
    if line.startswith("sources."):
        key = line.split("=", 1)[0].strip()
        points = tomllib.loads(f"points = {line.split('=', 1)[1]}")["points"]
        layer, x, y = points[0]
        line = f'{key} = [["{layer}", {x}, {y}]]'
        print(f"drop_feed_points: {key} keeps 1 of {len(points)} points")
    lines.append(line)

copy.parent.mkdir(parents=True, exist_ok=True)
copy.write_text("\n".join(lines) + "\n")
