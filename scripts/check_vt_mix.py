#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def def_masters(path):
    masters = []
    inside = False
    for line in open_text(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.append(match.group(1))
    if not inside:
        raise SystemExit(f"error: {path} has no COMPONENTS section")
    return masters


def netlist_masters(path):
    text = open_text(path).read()
    return [match.group(1) for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)]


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
    masters = def_masters(path) if args.def_path else netlist_masters(path)
    counts = {name: 0 for name in FLAVOURS.values()}
    unknown = set()
    for master in masters:
        match = re.match(r"^(\w+)_ASAP7_75t_([A-Z]+)$", master)
        if not match:
            continue
        if PHYSICAL.match(match.group(1)):
            continue
        if match.group(2) not in FLAVOURS:
            unknown.add(master)
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    if unknown:
        raise SystemExit(f"error: cells of no known threshold flavour: {', '.join(sorted(unknown)[:5])}")
    cells = sum(counts.values())
    if cells == 0:
        raise SystemExit("error: no standard cells found")

    share = 100.0 * counts["SLVT"] / cells
    print(" ".join(f"{name} {count}" for name, count in counts.items()) + f" of {cells} logic cells")
    if share > args.limit:
        print(f"FAIL SLVT share {share:.2f}% is over the limit of {args.limit:g}%")
        return 1
    print(f"SLVT share {share:.2f}%, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
