#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^\\?spare_")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def def_cells(path):
    cells = []
    inside = False
    for line in open_text(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells.append(match.groups())
    if not inside:
        raise SystemExit(f"error: {path} has no COMPONENTS section")
    return cells


def netlist_cells(path):
    text = open_text(path).read()
    return [match.groups()[::-1] for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", text, re.M)]


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the logic cells")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="highest SLVT share in percent")
    args = parser.parse_args()

    path = args.def_path or args.netlist
    if not os.path.exists(path):
        raise SystemExit(f"error: no file {path}")
    cells = def_cells(path) if args.def_path else netlist_cells(path)
    counts = {name: 0 for name in FLAVOURS.values()}
    spares = {name: 0 for name in FLAVOURS.values()}
    unknown = set()
    for name, master in cells:
        match = re.match(r"^(\w+)_ASAP7_75t_([A-Z]+)$", master)
        if not match:
            continue
        if PHYSICAL.match(match.group(1)):
            continue
        if match.group(2) not in FLAVOURS:
            unknown.add(master)
            continue
        (spares if SPARE.match(name) else counts)[FLAVOURS[match.group(2)]] += 1
    if unknown:
        raise SystemExit(f"error: cells of no known threshold flavour: {', '.join(sorted(unknown)[:5])}")
    logic = sum(counts.values())
    if logic == 0:
        raise SystemExit("error: no standard cells found")

    share = 100.0 * counts["SLVT"] / logic
    print(" ".join(f"{name} {count}" for name, count in counts.items()) + f" of {logic} logic cells")
    if any(spares.values()):
        print("spare cells left out of the share, since they switch nothing until a metal change uses them: " +
              " ".join(f"{name} {count}" for name, count in spares.items()))
    if share > args.limit:
        print(f"FAIL SLVT share {share:.2f}% is over the limit of {args.limit:g}%")
        return 1
    print(f"SLVT share {share:.2f}%, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
