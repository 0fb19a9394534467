#!/usr/bin/env python3
import argparse
import os
import sys

BANKS = 8

# stages of each path, with the number of registers or macro pins at either end
HOPS = [
    ("read", "address", 8, 8),
    ("read", "memory", 1, 128),
    ("read", "shift", 128, 512),
    ("write", "inverse_fine", 512, 512),
    ("write", "inverse_coarse", 512, 128),
    ("write", "memory", 128, 128),
]

# The odd column of a read waits one cycle in the read register, and the even column of a write waits one
# cycle in the write register for its odd partner. Those waits come from the schedule's load enables, which
# the timing graph does not show, so they are added to the counted stages where every bit of the register
# can hold, behind a clock gate or with a path from its output back to its input.
WAIT = {"read": (0, 1), "write": (1, 0)}
PLAN = {"read": (3, 4), "write": (4, 3)}


def read_rows(path):
    if not os.path.exists(path):
        raise SystemExit(f"error: no report {path}")
    header = None
    notes = []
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
        rows[(int(row["bank"]), row["path"], row["hop"])] = row
    if header is None:
        raise SystemExit(f"error: {path} is empty")
    return rows, notes


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description="per-bank latency, slack and distance from the bank timing report")
    parser.add_argument("report", help="table written by bank_report.tcl")
    parser.add_argument("--summary", help="write the summary table here too")
    args = parser.parse_args()

    rows, notes = read_rows(args.report)
    clocks_propagated = any("clocks propagated" in note for note in notes)
    failures = []
    lines = []
    latencies = {}
    lines.append(f"{'':4}  {'read setup':>13}  {'read hold':>13}  {'write setup':>13}  {'write hold':>13}  "
                 f"{'read':>6}  {'write':>6}  {'to lanes':>8}  {'read wire':>9}")
    lines.append(f"{'bank':>4}  {'slow/fast ps':>13}  {'slow/fast ps':>13}  {'slow/fast ps':>13}  {'slow/fast ps':>13}  "
                 f"{'edges':>6}  {'edges':>6}  {'um':>8}  {'um':>9}")
    for bank in range(BANKS):
        worst = {}
        stages = {"read": 0, "write": 0}
        wire = 0.0
        for path, hop, starts, ends in HOPS:
            row = rows.get((bank, path, hop))
            if row is None:
                failures.append(f"bank {bank}: no {path} {hop} row in the report")
                continue
            if int(row["from_count"]) != starts or int(row["to_count"]) != ends:
                failures.append(f"bank {bank}: {path} {hop} found {row['from_count']} starts and "
                                f"{row['to_count']} ends, not {starts} and {ends}")
                continue
            if int(row["reached"]) != ends:
                failures.append(f"bank {bank}: {path} {hop}: only {row['reached']} of {ends} ends are one "
                                f"register stage from the start")
            else:
                stages[path] += 1
            for kind in ("setup", "hold"):
                for corner in ("slow", "fast"):
                    slack = number(row[f"{kind}_{corner}"])
                    if slack is None:
                        failures.append(f"bank {bank}: {path} {hop} has no {kind} path at the {corner} corner")
                        continue
                    if slack < 0 and (kind == "setup" or clocks_propagated):
                        failures.append(f"bank {bank}: {path} {hop} {kind} slack {slack:.1f} ps "
                                        f"at the {corner} corner")
                    key = (path, kind, corner)
                    if key not in worst or slack < worst[key]:
                        worst[key] = slack
            if row["wire_um"] not in ("-", ""):
                length = number(row["wire_um"])
                if length is None:
                    failures.append(f"bank {bank}: {path} {hop} has no path for its wire length")
                else:
                    wire += length
        holds = {}
        for path, registers in (("read", 128), ("write", 128)):
            row = rows.get((bank, path, "holding"))
            holds[path] = row is not None and int(row["from_count"]) == registers and int(row["reached"]) == registers
            if not holds[path]:
                failures.append(f"bank {bank}: the {path} register cannot hold its word for a cycle")
        distance_row = rows.get((bank, "distance", "centre"))
        distance = number(distance_row["wire_um"]) if distance_row else None
        if distance is None:
            failures.append(f"bank {bank}: no distance to the lane registers")

        edges = {}
        for path in ("read", "write"):
            edges[path] = tuple(stages[path] + (wait if holds[path] else 0) for wait in WAIT[path])
            if edges[path] != PLAN[path]:
                failures.append(f"bank {bank}: {path} latency is {edges[path][0]} and {edges[path][1]} edges "
                                f"(even and odd column), the plan has {PLAN[path][0]} and {PLAN[path][1]}")
        latencies[bank] = edges

        def pair(path, kind):
            values = [worst.get((path, kind, corner)) for corner in ("slow", "fast")]
            return "/".join("none" if value is None else f"{value:.1f}" for value in values)

        lines.append(f"{bank:>4}  {pair('read', 'setup'):>13}  {pair('read', 'hold'):>13}  "
                     f"{pair('write', 'setup'):>13}  {pair('write', 'hold'):>13}  "
                     f"{'%d/%d' % edges['read']:>6}  {'%d/%d' % edges['write']:>6}  "
                     f"{'none' if distance is None else f'{distance:.1f}':>8}  {wire:>9.1f}")

    if len({(edges["read"], edges["write"]) for edges in latencies.values()}) > 1:
        failures.append("the banks differ in latency")
    lines.append("")
    lines.append(f"{'; '.join(notes)}")
    if not clocks_propagated:
        lines.append("Hold slack is listed but not judged while the clocks are ideal, before the clock tree.")

    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"bank report: {len(failures)} failures")
        return 1
    print(f"bank report: all {BANKS} banks within the plan's latency, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
