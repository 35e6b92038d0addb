#!/usr/bin/env python3
"""Write the supply sources that the power grid stage found into a sign-off configuration."""
import re
import sys

grid_file, config_file = sys.argv[1:3]
grid = open(grid_file).read()
points = {}
for net, body in re.findall(r'^sources\.(\w+) = \[(.*)\]$', grid, re.M):
    found = re.findall(r'\["met5", ([-0-9.]+), ([-0-9.]+)\]', body)
    points[net] = [f'["met5", {x}, {y}]' for x, y in sorted(found, key=lambda point: (float(point[0]), float(point[1])))]
if not points or not all(points.values()):
    sys.exit(f"{grid_file}: no met5 feed points")

lines = []
for net in sorted(points, reverse=True):
    lines.append(f"sources.{net} = [")
    row = points[net]
    for start in range(0, len(row), 4):
        lines.append("    " + ", ".join(row[start:start + 4]) + ",")
    lines.append("]")

config = open(config_file).read()
begin = "# FEED POINTS BEGIN (written by scripts/feed_points.py from the power grid stage)\n"
end = "# FEED POINTS END\n"
if begin not in config or end not in config:
    sys.exit(f"{config_file}: no feed point block")
head, rest = config.split(begin)
_, tail = rest.split(end)
open(config_file, "w").write(head + begin + "\n".join(lines) + "\n" + end + tail)
print(f"{config_file}: " + ", ".join(f"{net} {len(row)} points" for net, row in sorted(points.items())))
