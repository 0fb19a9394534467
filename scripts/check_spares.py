#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

GROUP_CELLS = {"INVx2": 4, "BUFx4": 4, "NAND2x1": 4, "NOR2x1": 4, "AOI22x1": 2, "OAI22x1": 2, "XOR2x1": 1,
               "XNOR2x1": 1, "SDFHx1": 2, "TIEHIx1": 1, "TIELOx1": 2}
FLAVOUR = "_ASAP7_75t_L"
TIES = {"high": "TIEHIx1", "low": "TIELOx1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GROUP = re.compile(r"^spare_g(\d+)_[a-z0-9_]+_\d+$")
PARTNER = re.compile(r"^spare_revision_(\d+)_(high|low)$")
REVISION = re.compile(r"^u_control_registers\.g_revision\[(\d+)\]\.g_(low|high)\.u_tie$")


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size, class and signal pins of every cell, from the LEF files."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"error: no LEF {path}")
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "block": False, "inputs": set(), "outputs": set()}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] == [pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    kind = "outputs" if pin["direction"] == "OUTPUT" else "inputs"
                    cells[macro][kind].add(pin["name"])
                pin = None
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return cells


class Layout:
    def __init__(self, path):
        if not os.path.exists(path):
            raise SystemExit(f"error: no DEF {path}")
        self.units = None
        self.outline = []
        self.components = {}
        self.pins = defaultdict(list)
        self.nets = {}
        self.read(path)
        if self.units is None or not self.outline:
            raise SystemExit(f"error: {path} has no UNITS or DIEAREA")
        if not self.components:
            raise SystemExit(f"error: {path} has no COMPONENTS section")

    def read(self, path):
        section = None
        entry = ""
        connecting = False
        for line in open(path):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.outline = list(zip(values[0::2], values[1::2]))
                elif re.match(r"^(COMPONENTS|NETS) \d+", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                entry += line
                if ";" in line:
                    self.component(entry)
                    entry = ""
                continue
            text = line.lstrip()
            if text.startswith("- "):
                net = unescape(text.split()[1])
                self.nets[net] = []
                connecting = True
                text = text[2:].lstrip()[len(text.split()[1]):]
            if connecting:
                self.connect(net, text)
                if "+" in text or ";" in text:
                    connecting = False

    def component(self, entry):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not match:
            raise SystemExit(f"error: cannot read the component '{entry.strip()[:60]}'")
        if not place:
            raise SystemExit(f"error: component {unescape(match.group(1))} is not placed")
        x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
        self.components[unescape(match.group(1))] = (match.group(2), x, y, place.group(3))

    def connect(self, net, text):
        text = text.split("+", 1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
            self.nets[net].append((unescape(instance), pin))
            if instance != "PIN":
                self.pins[(unescape(instance), pin)].append(net)


def inside(outline, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a placed or routed layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--reach", type=float, default=40.0, help="largest distance from a cell to a group centre, um")
    parser.add_argument("--share", type=float, nargs=2, default=(1.2, 1.8), metavar=("LOW", "HIGH"),
                        help="range of the spare area, in percent of the other standard cells' area")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo that no spare may enter, um")
    parser.add_argument("--revision-bits", type=int, default=8, help="revision ties that need a partner")
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    layout = Layout(args.def_path)
    outline = [(x / layout.units, y / layout.units) for x, y in layout.outline]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    failures = []

    # instances by kind
    boxes = {}
    groups = defaultdict(list)
    partners = {}
    revisions = {}
    macros = []
    standard = []
    for name, (master, x, y, orientation) in layout.components.items():
        if master not in cells or cells[master]["size"] is None:
            raise SystemExit(f"error: no LEF size for {master} of {name}")
        width, height = cells[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
        if cells[master]["block"]:
            macros.append(name)
        elif PHYSICAL.match(master):
            continue
        elif name.startswith("spare_"):
            if GROUP.match(name):
                groups[int(GROUP.match(name).group(1))].append(name)
            elif PARTNER.match(name):
                partners[name] = PARTNER.match(name).groups()
            else:
                failures.append(f"{name} is a spare of no group and no revision bit")
            if not master.endswith(FLAVOUR):
                failures.append(f"{name} is {master}, not an LVT cell")
        else:
            standard.append(name)
            match = REVISION.match(name)
            if match:
                revisions[int(match.group(1))] = (name, match.group(2))
    if not groups:
        raise SystemExit(f"error: no spare groups in {args.def_path}")

    def area(name):
        x0, y0, x1, y1 = boxes[name]
        return (x1 - x0) * (y1 - y0)

    def driver(net):
        ends = layout.nets.get(net, [])
        found = [(instance, pin) for instance, pin in ends
                 if instance != "PIN" and pin in cells[layout.components[instance][0]]["outputs"]]
        ports = [(instance, pin) for instance, pin in ends if instance == "PIN"]
        return found[0] if len(found) == 1 else ports[0] if not found and ports else None

    def open_output(name):
        master = layout.components[name][0]
        for pin in cells[master]["outputs"]:
            for net in layout.pins.get((name, pin), []):
                if len(layout.nets[net]) > 1:
                    return pin
        return None

    # each group complete, tied and open
    centres = {}
    for number, members in sorted(groups.items()):
        masters = Counter(layout.components[name][0] for name in members)
        for cell, count in GROUP_CELLS.items():
            held = masters.pop(cell + FLAVOUR, 0)
            if held < count:
                failures.append(f"group {number} lacks {cell}{FLAVOUR} ({held} of {count})")
            elif held > count:
                failures.append(f"group {number} holds {held} {cell}{FLAVOUR}, not {count}")
        for master in masters:
            failures.append(f"group {number} holds {master}, which no group needs")
        ties = set()
        for name in members:
            master = layout.components[name][0]
            for pin in sorted(cells[master]["inputs"]):
                nets = layout.pins.get((name, pin), [])
                source = driver(nets[0]) if nets else None
                if master.startswith("SDFH") and pin == "CLK":
                    if source is None or source[0].startswith("spare_") or \
                            source[0] != "PIN" and layout.components[source[0]][0].startswith("TIE"):
                        failures.append(f"{name} CLK is not clocked from the clock tree")
                elif source is None or not source[0].startswith(f"spare_g{number:03d}_") or \
                        not layout.components[source[0]][0].startswith("TIELO"):
                    failures.append(f"{name} {pin} is not tied low by its group")
                else:
                    ties.add(source[0])
        for name in members:
            if name in ties:
                continue
            pin = open_output(name)
            if pin:
                failures.append(f"{name} {pin} drives a net, so it is no longer spare")
        if len(ties) != 1:
            failures.append(f"group {number} ties its inputs with {len(ties)} cells, not one")
        for tie in ties:
            for pin in cells[layout.components[tie][0]]["outputs"]:
                for net in layout.pins.get((tie, pin), []):
                    strangers = [instance for instance, _ in layout.nets[net]
                                 if not instance.startswith(f"spare_g{number:03d}_")]
                    if strangers:
                        failures.append(f"the input tie of group {number} also drives {strangers[0]}")
        points = [((boxes[name][0] + boxes[name][2]) / 2, (boxes[name][1] + boxes[name][3]) / 2) for name in members]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # revision partners
    if len(revisions) != args.revision_bits:
        failures.append(f"the layout holds {len(revisions)} revision ties, not {args.revision_bits}")
    for bit, (tie, value) in sorted(revisions.items()):
        other = "high" if value == "low" else "low"
        partner = f"spare_revision_{bit}_{other}"
        if partner not in partners:
            failures.append(f"revision bit {bit} has no spare tie {partner}")
            continue
        if layout.components[partner][0] != TIES[other] + FLAVOUR:
            failures.append(f"{partner} is {layout.components[partner][0]}, not {TIES[other]}{FLAVOUR}")
        a, b = boxes[tie], boxes[partner]
        if abs(a[1] - b[1]) > 1e-6 or (abs(a[2] - b[0]) > 1e-6 and abs(b[2] - a[0]) > 1e-6):
            failures.append(f"{partner} does not abut {tie} in its row")
        if open_output(partner):
            failures.append(f"{partner} drives a net, so it is no longer spare")
    for partner, (bit, _) in sorted(partners.items()):
        if int(bit) not in revisions:
            failures.append(f"{partner} stands beside no revision tie")

    # keep-outs
    spares = [name for members in groups.values() for name in members] + sorted(partners)
    for name in spares:
        x0, y0, x1, y1 = boxes[name]
        if not all(inside(outline, x, y) for x, y in ((x0 + 1e-3, y0 + 1e-3), (x1 - 1e-3, y0 + 1e-3),
                                                     (x0 + 1e-3, y1 - 1e-3), (x1 - 1e-3, y1 - 1e-3))):
            failures.append(f"{name} lies outside the die or in the notch")
        for macro in macros:
            m0, n0, m1, n1 = boxes[macro]
            if x0 < m1 + args.halo and x1 > m0 - args.halo and y0 < n1 + args.halo and y1 > n0 - args.halo:
                failures.append(f"{name} lies within {args.halo:g} um of macro {macro}")

    # area share
    spare_area = sum(area(name) for name in spares)
    cell_area = sum(area(name) for name in standard)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if not args.share[0] <= share <= args.share[1]:
        failures.append(f"spare area {spare_area:.1f} um2 is {share:.2f}% of the standard-cell area, "
                        f"outside {args.share[0]:g} to {args.share[1]:g}%")

    # reach of every standard cell
    bucket = args.reach
    buckets = defaultdict(list)
    for number, (x, y) in centres.items():
        buckets[(int(x // bucket), int(y // bucket))].append((x, y))
    far = []
    farthest = (0.0, None)
    for name in standard:
        x0, y0, x1, y1 = boxes[name]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        column, row = int(x // bucket), int(y // bucket)
        near = [centre for i in (-1, 0, 1) for j in (-1, 0, 1) for centre in buckets.get((column + i, row + j), [])]
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in near), default=math.inf)
        if distance > args.reach:
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
            far.append((distance, name, x, y))
        farthest = max(farthest, (distance, name))
    if far:
        distance, name, x, y = max(far)
        failures.append(f"{name} at ({x:.1f}, {y:.1f}) lies {distance:.1f} um from the nearest group centre, over "
                        f"{args.reach:g} um, the farthest of {len(far)} such standard cells")

    types = Counter(layout.components[name][0] for name in spares)
    print(f"spare groups {len(groups)}, revision partners {len(partners)}, spare cells {len(spares)}")
    for master, count in sorted(types.items()):
        print(f"  {master:<24} {count:>6}")
    print(f"spare area {spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 in {len(standard)} standard cells")
    print(f"largest distance from a standard cell to its nearest group centre {farthest[0]:.1f} um ({farthest[1]})")
    for text in failures:
        print(f"FAIL {text}")
    if failures:
        print(f"spare check failed ({len(failures)} faults)")
        return 1
    print(f"spares: every group complete, every standard cell within {args.reach:g} um of a group centre")
    return 0


if __name__ == "__main__":
    sys.exit(main())
