"""Stream a routed DEF to GDS with the platform's layer map and the standard cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file that holds the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # LEF paths are given whole, so the vias do not depend on where the DEF lies.
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Cells come in as empty placeholders and take their shapes from the GDS libraries below.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    if layout.dbu != technology.dbu:
        sys.exit(f"database unit {layout.dbu} differs from the technology's {technology.dbu}")
    for library in args.gds:
        layout.read(library)

    # every placed cell needs a layout, except the listed black boxes
    black_box = re.compile(args.black_box)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top}")
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if black_box.search(cell.name):
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # cells that no instance uses are left out of the file
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.is_top() and cell.cell_index() != top.cell_index()]:
        layout.delete_cell_rec(index)

    # no time stamps, so that a rebuild of the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    shapes = sum(1 for _ in top.each_shape(layout.layer(50, 0)))
    print(f"wrote {args.out}: {len(list(top.each_child_cell()))} cell masters, {top.child_instances()} instances, "
          f"{shapes} M5 shapes at the top")


if __name__ == "__main__":
    main()
