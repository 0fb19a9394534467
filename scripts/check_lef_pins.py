#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")

# DEF pin orientations as maps of a shape's offset from the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(message):
    raise SystemExit(f"error: {message}")


def def_statements(path):
    """The statements of the DEF up to the end of its PINS section, each as a list of tokens."""
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["END", "PINS"]:
                return
            # END lines carry no semicolon
            if words[:1] == ["END"]:
                yield words
                continue
            tokens += words
            while ";" in tokens:
                end = tokens.index(";")
                yield tokens[:end]
                tokens = tokens[end + 1:]
    fail(f"{path} has no END PINS line")


def read_def(path):
    units = None
    outline = None
    pins = {}
    in_pins = False
    for statement in def_statements(path):
        if not statement:
            continue
        if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(statement[3])
        elif statement[0] == "DIEAREA":
            numbers = [int(token) for token in statement[1:] if token not in ("(", ")")]
            outline = list(zip(numbers[0::2], numbers[1::2]))
            if len(outline) == 2:
                (x0, y0), (x1, y1) = outline
                outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        elif statement[0] == "PINS":
            in_pins = True
        elif in_pins and statement[0] == "-":
            name, pin = read_def_pin(statement)
            pins[name] = pin
    if units is None or outline is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not in_pins:
        fail(f"{path} has no PINS section")
    return units, outline, pins


def read_def_pin(statement):
    name = statement[1]
    use = "SIGNAL"
    ports = [{"shapes": [], "place": None}]
    position = 2
    while position < len(statement):
        token = statement[position]
        if token != "+":
            position += 1
            continue
        keyword = statement[position + 1]
        if keyword == "USE":
            use = statement[position + 2]
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            layer = statement[position + 2]
            start = statement.index("(", position)
            numbers = [int(statement[start + offset]) for offset in (1, 2, 5, 6)]
            ports[-1]["shapes"].append((layer, *numbers))
        elif keyword in ("POLYGON", "VIA"):
            fail(f"pin {name}: DEF {keyword} shapes are not read by this check")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = int(statement[position + 3]), int(statement[position + 4])
            ports[-1]["place"] = (x, y, statement[position + 6])
        position += 2
    shapes = set()
    for port in ports:
        if port["shapes"] and port["place"] is None:
            fail(f"pin {name} has shapes but no location")
        for layer, x0, y0, x1, y1 in port["shapes"]:
            x, y, orientation = port["place"]
            transform = ORIENTATIONS[orientation]
            corners = [transform(x0, y0), transform(x1, y1)]
            xs = sorted(x + dx for dx, dy in corners)
            ys = sorted(y + dy for dx, dy in corners)
            shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
    return name, {"use": use, "shapes": shapes}


def read_lef(path, units):
    def scaled(word):
        value = float(word) * units
        if abs(value - round(value)) > 1e-3:
            fail(f"{path}: coordinate {word} is off the DEF's grid of 1/{units} um")
        return round(value)

    with open(path) as handle:
        tokens = re.sub(r"#[^\n]*", "", handle.read()).split()
    macro = None
    origin = (0, 0)
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_port = False
    in_obstruction = False
    layer = None
    position = 0
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "MACRO":
            macro = tokens[position + 1]
            position += 2
        elif keyword == "PIN":
            pin = tokens[position + 1]
            pins[pin] = {"use": "SIGNAL", "shapes": set()}
            position += 2
        elif keyword == "PORT":
            in_port = True
            position += 1
        elif keyword == "OBS":
            in_obstruction = True
            position += 1
        elif keyword == "END":
            # a bare END closes a PORT or the OBS; END with a name closes that block
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if pin is not None and following == pin and not in_port:
                pin = None
                position += 2
            elif following in (macro, "UNITS", "LIBRARY", "PROPERTYDEFINITIONS"):
                position += 2
            elif in_port:
                in_port = False
                position += 1
            elif in_obstruction:
                in_obstruction = False
                position += 1
            else:
                fail(f"{path}: END {following} closes nothing that this check reads")
        else:
            end = tokens.index(";", position)
            words = tokens[position:end]
            position = end + 1
            if keyword == "ORIGIN":
                origin = (scaled(words[1]), scaled(words[2]))
            elif keyword == "SIZE":
                size = (scaled(words[1]), scaled(words[3]))
            elif keyword == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                if len(numbers) != 4:
                    fail(f"{path}: RECT with {len(numbers)} numbers")
                x0, y0, x1, y1 = (scaled(number) for number in numbers)
                rect = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_port and pin is not None:
                    pins[pin]["shapes"].add(rect)
                elif in_obstruction:
                    obstructions.append(rect)
                else:
                    fail(f"{path}: a RECT outside any pin port or OBS")
            elif keyword in ("POLYGON", "VIA") and (in_port or in_obstruction):
                fail(f"{path}: {keyword} shapes are not read by this check")
    if macro is None or size is None:
        fail(f"{path} has no MACRO with a SIZE")
    if pin is not None or in_port or in_obstruction:
        fail(f"{path} ends inside a PIN, PORT or OBS")

    def shifted(rect):
        return (rect[0], rect[1] + origin[0], rect[2] + origin[1], rect[3] + origin[0], rect[4] + origin[1])

    for entry in pins.values():
        entry["shapes"] = {shifted(rect) for rect in entry["shapes"]}
    return macro, size, pins, [shifted(rect) for rect in obstructions]


def outline_edges(outline):
    """Each edge of the die outline as (side, coordinate, low, high), the side being that of its outward normal."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    clockwise = area < 0
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            rising = y1 > y0
            side = "left" if rising == clockwise else "right"
            edges.append((side, x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            rightward = x1 > x0
            side = "bottom" if rightward != clockwise else "top"
            edges.append((side, y0, min(x0, x1), max(x0, x1)))
        else:
            fail("the DIEAREA has an edge that is neither horizontal nor vertical")
    return edges


def pin_edges(shapes, edges, units):
    found = set()
    for layer, x0, y0, x1, y1 in shapes:
        for side, at, low, high in edges:
            if side in ("left", "right"):
                flush = x0 == at if side == "left" else x1 == at
                inside = low <= y0 and y1 <= high
            else:
                flush = y0 == at if side == "bottom" else y1 == at
                inside = low <= x0 and x1 <= high
            if flush and inside:
                axis = "x" if side in ("left", "right") else "y"
                found.add(f"{side} edge at {axis} {at / units:.3f}")
    return found


def notch_rects(outline):
    """The parts of the outline's bounding box that lie outside it, in horizontal slabs."""
    xs = [x for x, y in outline]
    heights = sorted({y for x, y in outline})
    rects = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1])
                           if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        edges = [min(xs)] + crossings + [max(xs)]
        for left, right in zip(edges[0::2], edges[1::2]):
            if left < right:
                rects.append((left, low, right, high))
    return rects


def describe(rect, units):
    layer, x0, y0, x1, y1 = rect
    return f"{layer} ({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f})"


def main():
    parser = argparse.ArgumentParser(description="compare the abstract's pins and obstructions with the routed DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    units, outline, def_pins = read_def(args.def_path)
    macro, size, lef_pins, obstructions = read_lef(args.lef, units)
    left = min(x for x, y in outline)
    bottom = min(y for x, y in outline)
    outline = [(x - left, y - bottom) for x, y in outline]
    for pin in def_pins.values():
        pin["shapes"] = {(layer, x0 - left, y0 - bottom, x1 - left, y1 - bottom) for layer, x0, y0, x1, y1 in pin["shapes"]}
    edges = outline_edges(outline)
    notches = notch_rects(outline)
    faults = []

    # outline
    box = (max(x for x, y in outline), max(y for x, y in outline))
    if size != box:
        faults.append(f"SIZE {size[0] / units:.3f} by {size[1] / units:.3f} is not the DIEAREA's bounding box "
                      f"{box[0] / units:.3f} by {box[1] / units:.3f}")

    # pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF but not in the DEF")
    signal_pins = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_shapes = lef_pins[name]["shapes"]
        def_shapes = def_pins[name]["shapes"]
        if not lef_shapes:
            faults.append(f"{name}: no shape in the LEF")
        for rect in sorted(lef_shapes - def_shapes):
            faults.append(f"{name}: LEF shape {describe(rect, units)} is not in the DEF")
        for rect in sorted(def_shapes - lef_shapes):
            faults.append(f"{name}: DEF shape {describe(rect, units)} is not in the LEF")
        if def_pins[name]["use"] in SUPPLY_USES:
            continue
        signal_pins += 1
        lef_edges = pin_edges(lef_shapes, edges, units)
        def_edges = pin_edges(def_shapes, edges, units)
        if not def_edges:
            faults.append(f"{name}: lies on no die edge in the DEF")
        if not lef_edges:
            faults.append(f"{name}: lies on no die edge in the LEF")
        elif lef_edges != def_edges:
            faults.append(f"{name}: on the {', '.join(sorted(lef_edges))} in the LEF, "
                          f"on the {', '.join(sorted(def_edges)) or 'no edge'} in the DEF")

    # notch
    for rect in obstructions:
        layer, x0, y0, x1, y1 = rect
        for left, bottom, right, top in notches:
            width = min(x1, right) - max(x0, left)
            height = min(y1, top) - max(y0, bottom)
            if width > 0 and height > 0:
                faults.append(f"OBS {describe(rect, units)} overlaps the notch "
                              f"({left / units:.3f} {bottom / units:.3f}) ({right / units:.3f} {top / units:.3f})")
    if not notches:
        faults.append("the DIEAREA has no notch")
    if not obstructions:
        faults.append("the LEF has no obstruction")

    for fault in faults:
        print(f"FAIL {fault}")
    supply = len(set(def_pins) & set(lef_pins)) - signal_pins
    print(f"{macro}: {len(lef_pins)} LEF pins against {len(def_pins)} DEF pins ({signal_pins} signal, {supply} supply), "
          f"{len(obstructions)} obstructions against {len(notches)} notch rectangles, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
