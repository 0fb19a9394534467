#!/usr/bin/env python3
"""Print the supply feed points for the IR analysis: one bump per rail on a 50 um pitch, on that rail's M9 strap."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=50.0)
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
                if reach:
                    strap = min(reach, key=lambda s: abs(s[0] - x))
                    points.append(f'["M9", {strap[0]:.3f}, {y:.3f}]')
            x += args.pitch
        y += args.pitch
    if not points:
        sys.exit(f"feed_points: no feed point lands on a {net} strap")
    lines.append(f"sources.{net} = [{', '.join(points)}]")
print("\n".join(lines))
