#!/usr/bin/env python3
import argparse
import os
import sys

CORNERS = ("slow", "typical", "fast")
CROSSINGS = ("clk>axi_clk", "axi_clk>clk")


def read_rows(path):
    if not os.path.exists(path):
        raise SystemExit(f"error: no report {path}")
    notes = []
    header = None
    rows = {}
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#"):
            notes.append(line[1:].strip())
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise SystemExit(f"error: {path}: a row has {len(fields)} fields, not {len(header)}: {line}")
        row = dict(zip(header, fields))
        rows[(row["kind"], row["name"], row["corner"])] = row
    if header is None:
        raise SystemExit(f"error: {path} is empty")
    return rows, notes


def main():
    parser = argparse.ArgumentParser(description="balance of the clk and axi_clk trees from the skew table")
    parser.add_argument("report", help="table written by clock_skew.tcl")
    parser.add_argument("--limit-pct", type=float, default=5.0,
                        help="largest difference of mean latencies, and largest skew on a path between the trees, "
                             "in percent of the clk period")
    parser.add_argument("--summary", help="write the summary here too")
    args = parser.parse_args()

    rows, notes = read_rows(args.report)
    if not any("clocks propagated" in note for note in notes):
        print(f"FAIL no clock tree in this layout ({'; '.join(notes)}), so there is no skew to measure")
        return 1
    period = rows.get(("period", "clk", "-"))
    if period is None:
        raise SystemExit("error: the report gives no clk period")
    limit = float(period["mean"]) * args.limit_pct / 100.0

    failures = []
    lines = [f"limit {limit:.1f} ps ({args.limit_pct:g}% of the clk period)", ""]
    lines.append("insertion delay at the register clock pins")
    lines.append(f"{'corner':<7} {'clock':<8} {'sinks':>6} {'least ps':>9} {'most ps':>9} {'mean ps':>9}")
    for corner in CORNERS:
        means = {}
        for clock in ("clk", "axi_clk"):
            row = rows.get(("tree", clock, corner))
            if row is None or int(row["count"]) == 0:
                failures.append(f"no {clock} sinks at the {corner} corner")
                continue
            means[clock] = float(row["mean"])
            lines.append(f"{corner:<7} {clock:<8} {row['count']:>6} {float(row['least']):>9.1f} "
                         f"{float(row['most']):>9.1f} {means[clock]:>9.1f}")
        if len(means) == 2:
            difference = means["axi_clk"] - means["clk"]
            lines.append(f"{corner:<7} {'axi_clk - clk mean':<34} {difference:>+9.1f}")
            if abs(difference) > limit:
                failures.append(f"the axi_clk tree is {difference:+.1f} ps from the clk tree at the {corner} "
                                f"corner, over {limit:.1f} ps")
    lines.append("")
    lines.append(f"{'corner':<7} {'paths':<12} {'count':>6} {'worst skew ps':>14}  registers")
    paths = 0
    for corner in CORNERS:
        for crossing in CROSSINGS:
            row = rows.get(("crossing", crossing, corner))
            if row is None:
                failures.append(f"no {crossing} row at the {corner} corner")
                continue
            count = int(row["count"])
            paths += count
            if count == 0:
                lines.append(f"{corner:<7} {crossing:<12} {0:>6} {'-':>14}")
                continue
            skew = float(row["mean"])
            lines.append(f"{corner:<7} {crossing:<12} {count:>6} {skew:>+14.1f}  {row['extra']}")
            if abs(skew) > limit:
                failures.append(f"skew {skew:+.1f} ps on {crossing} paths at the {corner} corner "
                                f"({row['extra']}), over {limit:.1f} ps")
    if paths == 0:
        failures.append("no timed path joins the two trees, so their skew was not measured")

    # An offset of axi_clk behind clk at the ports adds to the setup slack of clk>axi_clk paths and to the hold
    # slack of axi_clk>clk paths, and takes from the other two.
    lines.append("")
    lines.append("phase error that the clock ports can take, from the least slack between the trees")
    lines.append(f"{'corner':<7} {'axi_clk late ps':>15} {'axi_clk early ps':>17}  limited by")
    for corner in CORNERS:
        slack = {}
        for crossing in CROSSINGS:
            for check in ("setup", "hold"):
                row = rows.get((check, crossing, corner))
                if row is None:
                    failures.append(f"no {check} row for {crossing} paths at the {corner} corner")
                elif int(row["count"]) > 0:
                    slack[(check, crossing)] = (float(row["least"]), f"{check} {crossing}")
        late = [slack[key] for key in (("hold", "clk>axi_clk"), ("setup", "axi_clk>clk")) if key in slack]
        early = [slack[key] for key in (("setup", "clk>axi_clk"), ("hold", "axi_clk>clk")) if key in slack]
        bounds = [min(side) if side else (None, "no path") for side in (late, early)]
        figures = ["-" if value is None else f"{value:.1f}" for value, _ in bounds]
        lines.append(f"{corner:<7} {figures[0]:>15} {figures[1]:>17}  {bounds[0][1]}, {bounds[1][1]}")

    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"clock skew: {len(failures)} failures")
        return 1
    print("clock skew: the two trees are within the limit of each other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
