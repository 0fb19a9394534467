#!/usr/bin/env python3
"""Print the supply feed points for the IR analysis: bumps of each rail on a 50 um pitch, each a square pad that
feeds the rail's M9 straps beneath it at points 4 um apart."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--step", type=float, default=4.0)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [tuple(int(v) / units for v in point)
       for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S)[1])]
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if not special or len(die) < 4:
    sys.exit("feed_points: no die polygon or special nets in " + args.def_file)

straps = {}
for block in re.split(r"\n\s*- ", special[0])[1:]:
    net = block.split()[0]
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        if x0 == x1:
            straps.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1) / units))
if set(straps) != {"VDD", "VSS"}:
    sys.exit(f"feed_points: expected M9 straps of VDD and VSS, found {sorted(straps)}")


def inside(x, y):
    # even-odd test against the rectilinear die polygon
    crossings = 0
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


width = max(x for x, _ in die)
height = max(y for _, y in die)
lines = []
for net, offset in (("VDD", 0.25), ("VSS", 0.75)):
    points = []
    y = offset * args.pitch
    while y < height:
        x = offset * args.pitch
        while x < width:
            if inside(x, y):
                reach = [strap for strap in straps[net] if strap[1] <= y <= strap[2]]
                under = [strap for strap in reach if abs(strap[0] - x) <= args.pad / 2]
                if reach and not under:
                    under = [min(reach, key=lambda s: abs(s[0] - x))]
                rows = int(args.pad / 2 // args.step)
                for strap in under:
                    for row in range(-rows, rows + 1):
                        point_y = y + row * args.step
                        if strap[1] <= point_y <= strap[2] and inside(strap[0], point_y):
                            points.append(f'["M9", {strap[0]:.3f}, {point_y:.3f}]')
            x += args.pitch
        y += args.pitch
    if not points:
        sys.exit(f"feed_points: no feed point lands on a {net} strap")
    rows = [", ".join(points[i:i + 6]) for i in range(0, len(points), 6)]
    lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
print("\n".join(lines))
