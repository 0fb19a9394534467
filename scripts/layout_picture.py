"""Draw a routed DEF as a small PNG, with the standard cells coloured by unit."""

import argparse
import array
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# the bank registers, the schedule and the decoder's clock gates count with the lanes
UNITS = (
    ("joint detector", "#2b62b0", r"^u_joint_detector\."),
    ("ranker", "#e8920c", r"^u_ranker\."),
    ("decoder lanes, shifters", "#3a9d5d", r"^u_ldpc_decoder\.(?!u_syndrome\.|u_check_store\.)"),
    ("running syndrome", "#c8489a", r"^u_ldpc_decoder\.u_syndrome\."),
    ("check store logic", "#e2bd16", r"^u_ldpc_decoder\.u_check_store\."),
    ("sample store logic", "#8c6418", r"^u_sample_store\."),
    ("output stream", "#49b9dc", r"^u_output_stream\."),
    ("control and AXI", "#7442a8",
     r"^u_(retry_sequencer|axi_lite_slave|control_registers|core_reset_synchronizer|axi_reset_synchronizer)\."),
)
OTHER = ("clock tree, repair, top", "#bdbdbd")

MACRO_KINDS = (
    ("sample store", r"^u_sample_store\."),
    ("posterior bank", r"^u_ldpc_decoder\.u_bank\["),
    ("check store", r"^u_ldpc_decoder\.u_check_store\."),
    ("lane buffer", r"^u_ldpc_decoder\.u_lane_buffer\."),
    ("rank table", r"^u_ranker\."),
)

PIN_GROUPS = (
    ("sample stream", r"^smp_"),
    ("decoded stream", r"^dec_"),
    ("AXI4-Lite", r"^(s_axi_|axi_clk$|axi_rst_n$|irq$)"),
    ("scan", r"^scan_"),
    ("clock, reset", r"^(clk|rst_n)$"),
)
SUPPLY_PINS = ("VDD", "VSS")

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE_GROUP = re.compile(r"^spare_g(\d+)_")
NAME = 1
OUTLINE = (235, 0)
PIN_DATATYPE = 251

INK = "#1e1e1e"
PIN_COLOR = "#c0182a"
SPARE_COLOR, SPARE_SIZE = "#111111", 6.0
MACRO_FILL, MACRO_FRAME = "#f3efe2", "#3a3a3a"
TEXT_HEIGHT, TEXT_SMALLEST = 8.0, 4.5


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_def(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.instance_property_name = NAME
    config.pin_property_name = NAME
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} has no cell {args.top}")
    outline = layout.find_layer(*OUTLINE)
    die = db.Region(top.shapes(outline)).merged() if outline is not None else db.Region()
    if die.count() != 1:
        fail(f"{args.def_file} has no single die area")
    return layout, top, die[0]


def sort_instances(layout, top, macro_pattern):
    outline = layout.find_layer(*OUTLINE)
    boxes = {}
    cells = defaultdict(list)
    spares = defaultdict(list)
    macros = []
    unmapped = Counter()
    hierarchical = 0
    patterns = [(unit, re.compile(pattern)) for unit, _, pattern in UNITS]
    for instance in top.each_inst():
        master = instance.cell
        name = instance.property(NAME)
        if name is None or PHYSICAL_ONLY.search(master.name):
            continue
        if master.cell_index() not in boxes:
            box = master.bbox_per_layer(outline)
            boxes[master.cell_index()] = master.bbox() if box.empty() else box
        box = boxes[master.cell_index()].transformed(instance.trans)
        if macro_pattern.search(master.name):
            macros.append((name, box))
        elif SPARE_GROUP.match(name):
            spares[int(SPARE_GROUP.match(name).group(1))].append(box)
        elif "." not in name:
            cells[OTHER[0]].append(box)
        else:
            hierarchical += 1
            unit = next((unit for unit, pattern in patterns if pattern.search(name)), None)
            if unit is None:
                unmapped[name.split(".")[0]] += 1
            else:
                cells[unit].append(box)
    return cells, macros, spares, hierarchical, unmapped


def spare_marks(spares, dbu):
    # a diamond on the centre of each group, since the group's cells are too small to show
    half = round(SPARE_SIZE / 2 / dbu)
    marks = db.Region()
    for boxes in spares.values():
        x = sum(box.center().x for box in boxes) // len(boxes)
        y = sum(box.center().y for box in boxes) // len(boxes)
        corners = [db.Point(x - half, y), db.Point(x, y + half), db.Point(x + half, y), db.Point(x, y - half)]
        marks.insert(db.Polygon(corners))
    return marks


def tile_regions(cells, tile):
    # each tile takes the colour of the unit with the most cell area in it, since a cell is far below a pixel
    areas = defaultdict(Counter)
    for unit, boxes in cells.items():
        for box in boxes:
            center = box.center()
            areas[(center.x // tile, center.y // tile)][unit] += box.area()
    regions = defaultdict(db.Region)
    for (column, row), shares in areas.items():
        unit = shares.most_common(1)[0][0]
        regions[unit].insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    return {unit: region.merged() for unit, region in regions.items()}


def text(label, height, dbu, vertical=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(label, dbu, height / generator.dheight())
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    return region.moved(-box.left, -box.bottom)


def centered(region, point):
    center = region.bbox().center()
    return region.moved(point.x - center.x, point.y - center.y)


def macro_label(label, box, limit, dbu):
    # the largest text that fits, on one line or two, across or along the macro
    margin = round(1.5 / dbu)
    room = box.enlarged(-margin, -margin)
    best = (0, None)
    splits = [[label]] + ([label.split(" ", 1)] if " " in label else [])
    for lines in splits:
        for vertical in (False, True):
            sizes = [text(line, 1.0, dbu, vertical).bbox() for line in lines]
            along = max(size.height() if vertical else size.width() for size in sizes)
            across = (len(lines) * 1.4 - 0.4) * (sizes[0].width() if vertical else sizes[0].height())
            length, breadth = (room.height(), room.width()) if vertical else (room.width(), room.height())
            height = min(length / along, breadth / across, TEXT_HEIGHT)
            if height > best[0]:
                best = (height, lines, vertical)
    height, lines, vertical = best
    if height < TEXT_SMALLEST:
        region = text(label, TEXT_HEIGHT, dbu)
        bottom = min(box.center().y - region.bbox().height() // 2, limit.top - margin - region.bbox().height())
        return region.moved(box.right + margin, bottom)
    region = db.Region()
    pitch = round(1.4 * height / dbu)
    for i, line in enumerate(lines):
        piece = centered(text(line, height, dbu, vertical), db.Point(0, 0))
        region.insert(piece.moved(i * pitch, 0) if vertical else piece.moved(0, -i * pitch))
    return centered(region, box.center())


def macro_kind(name):
    kind = next((kind for kind, pattern in MACRO_KINDS if re.search(pattern, name)), None)
    if kind is None:
        fail(f"macro {name} is of no known kind")
    return kind


def pin_edges(layout, top, die):
    edges = list(die.each_edge())
    pins = defaultdict(list)
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != PIN_DATATYPE:
            continue
        for shape in top.shapes(index).each():
            name = shape.property(NAME)
            if name is None or name in SUPPLY_PINS:
                continue
            group = next((group for group, pattern in PIN_GROUPS if re.search(pattern, name)), None)
            if group is None:
                fail(f"pin {name} is in no pin group")
            center = shape.bbox().center()
            edge = min(range(len(edges)), key=lambda i: edges[i].distance_abs(center))
            pins[(edge, group)].append(shape.bbox())
    return edges, pins


def outward(edge, die):
    step = db.Vector(edge.dx() // max(edge.length(), 1), edge.dy() // max(edge.length(), 1))
    normal = db.Vector(step.y, -step.x)
    probe = edge.p1 + step * (edge.length() // 2) + normal * 10
    return -normal if die.inside(probe) else normal


def pin_marks(edges, pins, die, dbu, pin_size):
    # a bar and a name outside the die for every group on an edge, pushed outwards where they would overlap
    marks, labels = db.Region(), db.Region()
    grow = round(pin_size / 2 / dbu)
    gap, bar = round(1.5 / dbu), round(1.5 / dbu)
    tier_pitch = round((TEXT_HEIGHT + 6.0) / dbu)
    taken = defaultdict(list)
    for (edge_index, group), boxes in sorted(pins.items(), key=lambda item: -len(item[1])):
        edge = edges[edge_index]
        horizontal = edge.dy() == 0
        normal = outward(edge, die)
        sign = normal.y if horizontal else normal.x
        level = edge.p1.y if horizontal else edge.p1.x
        for box in boxes:
            marks.insert(box.enlarged(grow, grow))

        low = min(box.left if horizontal else box.bottom for box in boxes) - grow
        high = max(box.right if horizontal else box.top for box in boxes) + grow
        label = text(group, TEXT_HEIGHT, dbu, vertical=not horizontal)
        length = label.bbox().width() if horizontal else label.bbox().height()
        depth = label.bbox().height() if horizontal else label.bbox().width()
        start = (low + high) // 2 - length // 2
        span = (min(low, start), max(high, start + length))
        tier = 0
        while any(span[0] < other[1] + gap and other[0] < span[1] + gap for other in taken[(edge_index, tier)]):
            tier += 1
        taken[(edge_index, tier)].append(span)

        inner = level + sign * (gap + tier * tier_pitch)
        outer = inner + sign * bar
        side = outer + sign * gap if sign > 0 else outer + sign * gap - depth
        if horizontal:
            marks.insert(db.Box(low, min(inner, outer), high, max(inner, outer)))
            labels.insert(label.moved(start, side))
        else:
            marks.insert(db.Box(min(inner, outer), low, max(inner, outer), high))
            labels.insert(label.moved(side, start))
    return marks, labels


def legend(die, dbu, entries):
    # in the top right of the notch, clear of its pin labels, or else right of the die
    size = round(TEXT_HEIGHT / dbu)
    pitch = round(1.5 * TEXT_HEIGHT / dbu)
    names = [text(entry, TEXT_HEIGHT, dbu) for entry in entries]
    width = size + size // 2 + max(name.bbox().width() for name in names)
    depth = pitch * len(entries)
    margin = round(6.0 / dbu)
    bounds = die.bbox()
    spare = db.Region(bounds) - db.Region(die)
    rooms = sorted((piece.bbox() for piece in spare.merged().each()), key=lambda box: -box.area())
    if rooms and rooms[0].width() >= width + 2 * margin and rooms[0].height() >= depth + 2 * margin:
        left, top = rooms[0].right - margin - width, rooms[0].top - margin
    else:
        left, top = bounds.right + 2 * margin, bounds.top
    swatches, ink = [], db.Region()
    for i, name in enumerate(names):
        row = top - i * pitch
        swatches.append(db.Region(db.Box(left, row - size, left + size, row)))
        ink.insert(name.moved(left + size + size // 2, row - size))
    return swatches, ink


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="^fakeram", help="cells drawn as macros (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--pin-size", type=float, default=2.5, help="edge of the mark drawn at each pin, in um")
    parser.add_argument("--tile", type=float, default=1.08, help="edge of the square that is coloured by its main unit, in um")
    parser.add_argument("--unmapped-limit", type=float, default=1.0,
                        help="largest share of hierarchical cells in no unit, in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout, top, die = read_def(args)
    dbu = layout.dbu
    cells, macros, spares, hierarchical, unmapped = sort_instances(layout, top, re.compile(args.macro))

    # cell counts
    placed = sum(len(boxes) for boxes in cells.values())
    if placed == 0:
        fail(f"{args.def_file} has no placed standard cells")
    for unit in [unit for unit, _, _ in UNITS] + [OTHER[0]]:
        print(f"{unit:28s} {len(cells[unit]):8d}")
    missed = sum(unmapped.values())
    share = 100.0 * missed / hierarchical if hierarchical else 0.0
    print(f"{'in no unit':28s} {missed:8d}  {share:.2f}% of {hierarchical} hierarchical cells")
    print(f"{'spare groups':28s} {len(spares):8d}  {sum(len(boxes) for boxes in spares.values())} cells")
    if share > args.unmapped_limit:
        worst = ", ".join(f"{prefix} ({count})" for prefix, count in unmapped.most_common(5))
        fail(f"{missed} of {hierarchical} hierarchical cells ({share:.1f}%) fall in no unit, "
             f"over the {args.unmapped_limit}% limit: {worst}")

    # the picture's own layout
    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell(args.top)
    styles = []

    def draw(region, fill, frame=None, hollow=False, width=1):
        index = picture.layer(len(styles) + 1, 0)
        canvas.shapes(index).insert(region)
        styles.append((index, fill, frame or fill, hollow, width))

    macro_region, labels = db.Region(), db.Region()
    for name, box in macros:
        macro_region.insert(box)
        labels.insert(macro_label(macro_kind(name), box, die.bbox(), dbu))
    draw(macro_region, MACRO_FILL, MACRO_FRAME, width=2)

    regions = tile_regions(cells, round(args.tile / dbu))
    colors = {unit: color for unit, color, _ in UNITS}
    colors[OTHER[0]] = OTHER[1]
    for unit, color in colors.items():
        draw(regions.get(unit, db.Region()), color)
    draw(db.Region(die), "#000000", hollow=True, width=2)

    edges, pins = pin_edges(layout, top, die)
    marks, pin_labels = pin_marks(edges, pins, die, dbu, args.pin_size)
    draw(marks, PIN_COLOR)
    spare_region = spare_marks(spares, dbu)
    draw(spare_region.sized(round(0.6 / dbu)), "#ffffff")
    draw(spare_region, SPARE_COLOR)

    entries = [(unit, color, color) for unit, color in colors.items()]
    entries += [("macro", MACRO_FILL, MACRO_FRAME), ("pin", PIN_COLOR, PIN_COLOR)]
    if spares:
        entries.append(("spare group", SPARE_COLOR, SPARE_COLOR))
    swatches, legend_ink = legend(die, dbu, [name for name, _, _ in entries])
    for (_, fill, frame), swatch in zip(entries, swatches):
        draw(swatch, fill, frame, width=2)

    # white halo, so that labels over cells stay readable
    ink = labels + pin_labels + legend_ink
    draw(labels.sized(round(0.6 / dbu)), "#ffffff")
    draw(ink, INK)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, True)
    view.max_hier_levels = 1
    view.clear_layers()
    for layer, fill, frame, hollow, width in styles:
        properties = lay.LayerPropertiesNode()
        info = picture.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    frame = canvas.dbbox().enlarged(4.0, 4.0)
    height = round(args.width * frame.height() / frame.width())
    pixels = view.get_pixels_with_options(args.width, height, 0, 2, 0, frame)

    # a view that draws nothing still writes a white picture
    shown = Counter(array.array("I", pixels.to_bytes()))
    largest = max(regions, key=lambda unit: regions[unit].area())
    if not any(value & 0xFFFFFF == int(colors[largest].lstrip("#"), 16) for value in shown):
        fail(f"the picture does not show {largest}, the largest unit")
    pixels.write_png(args.out)
    print(f"wrote {args.out}: {args.width} x {height} pixels, {placed} cells in {len(regions)} colours")


if __name__ == "__main__":
    main()
