"""Draw a routed DEF as a small PNG: the outline, the macros, the wiring and the pins."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

WIRING = {20: "#dbe4f0", 30: "#c6d4e8", 40: "#b4c6e0", 50: "#b9b0d6", 60: "#cfa9c4", 70: "#d99aa6"}
PIN_LAYERS = (40, 50)
MACRO, PIN, OUTLINE = (1001, 0), (1002, 0), (1003, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="^fakeram", help="cells drawn as macros (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--pin-size", type=float, default=2.5, help="edge of the mark drawn at each pin, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # macros, pins and the outline as layers of their own
    macro = re.compile(args.macro)
    macros = layout.layer(*MACRO)
    for instance in top.each_inst():
        if macro.search(instance.cell.name):
            top.shapes(macros).insert(instance.bbox())
    grow = round(args.pin_size / 2 / layout.dbu)
    pins = db.Region()
    for number in PIN_LAYERS:
        index = layout.find_layer(number, 251)
        if index is not None:
            pins.insert(top.shapes(index))
    top.shapes(layout.layer(*PIN)).insert(pins.sized(grow))
    outline = layout.find_layer(235, 0)
    top.shapes(layout.layer(*OUTLINE)).insert(db.Region(top.shapes(outline)).merged())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    index = view.show_layout(layout, True)
    view.max_hier_levels = 1
    view.clear_layers()

    def show(number, datatype, fill, frame, dither, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # each layer is drawn over those before it
    for number, color in WIRING.items():
        show(number, 0, color, color, 0)
    show(*MACRO, "#e8d28a", "#5a4a10", 0, 2)
    show(*OUTLINE, "#000000", "#000000", 1, 2)
    show(*PIN, "#d1202f", "#d1202f", 0, 1)

    view.zoom_fit()
    box = top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(), False)
    print(f"wrote {args.out}: {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
