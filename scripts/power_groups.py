#!/usr/bin/env python3
"""Sum sign-off's per-instance power report by group of cells, in mW."""
import argparse
import collections
import csv
import sys

GROUPS = ["clock buffers", "clock gates", "flip-flops", "hold buffers", "other buffers", "logic", "SRAM views"]


def group_of(instance, cell):
    name = instance.lstrip("\\")
    if cell.startswith("fakeram"):
        return "SRAM views"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload", "axi_clk_delay")):
        return "clock buffers"
    if cell.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "flip-flops"
    if name.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("BUF", "INV", "HB")):
        return "other buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of sign-off's power check")
    args = parser.parse_args()
    dynamic = collections.Counter()
    count = collections.Counter()
    leakage = 0.0
    rows = 0
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            cell = row["cell"]
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            group = group_of(row["instance"], cell)
            dynamic[group] += float(row["internal_w"]) + float(row["switching_w"])
            leakage += float(row["leakage_w"])
            count[group] += 1
            rows += 1
    if rows == 0:
        sys.exit("error: no instance rows")
    total = sum(dynamic.values()) + leakage
    print(f"{'group':<16}{'cells':>9}{'mW':>9}")
    for group in GROUPS:
        print(f"{group:<16}{count[group]:>9}{dynamic[group] * 1e3:>9.2f}")
    print(f"{'leakage':<16}{'':>9}{leakage * 1e3:>9.2f}")
    print(f"{'total':<16}{rows:>9}{total * 1e3:>9.2f}")
    print(f"{'total less SRAM':<16}{'':>9}{(total - dynamic['SRAM views']) * 1e3:>9.2f}")


if __name__ == "__main__":
    main()
