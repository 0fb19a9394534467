#!/usr/bin/env python3
# Counts the distinct windows that sign-off's drawing check ran on, over one or more draws. A window is known by
# the median centre of its clip's layers, rounded to 1 um, since the clip carries no record of where it was cut.
import argparse
import glob
import statistics
import sys

import klayout.db as db


def window_centres(folder):
    paths = sorted(glob.glob(f"{folder}/window*.gds"))
    if not paths:
        sys.exit(f"{folder}: no window clips")
    centres = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            box = top.bbox_per_layer(layer)
            if not box.empty():
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
        if not xs:
            sys.exit(f"{path}: an empty clip")
        centres.add((round(statistics.median(xs)), round(statistics.median(ys))))
    return len(paths), centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER, the drc folder of a sign-off run")
    args = parser.parse_args()

    union = set()
    for draw in args.draws:
        name, _, folder = draw.partition("=")
        if not folder:
            sys.exit(f"{draw}: expected NAME=FOLDER")
        count, centres = window_centres(folder)
        union |= centres
        print(f"{name}: {count} windows, {len(centres)} distinct")
    print(f"all draws: {len(union)} distinct windows")


if __name__ == "__main__":
    main()
