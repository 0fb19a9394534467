#!/usr/bin/env python3
import argparse
import os
import sys

BANKS = 8
MOST_EDGES = 4

# stages of each path, with the number of registers or macro pins at either end
HOPS = [
    ("read", "address", 8, 8),
    ("read", "memory", 1, 128),
    ("read", "shift", 128, 512),
    ("write", "inverse_fine", 512, 512),
    ("write", "inverse_coarse", 512, 128),
    ("write", "memory", 128, 128),
]
BUS_BITS = 128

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


def slacks(rows, mode, clocks_propagated, failures):
    """Worst slack per bank, path, check and corner over the hops, with every negative one listed."""
    worst = {}
    for bank in range(BANKS):
        for path, hop, starts, ends in HOPS:
            row = rows.get((bank, path, hop))
            if row is None:
                failures.append(f"bank {bank}: no {path} {hop} row in the {mode} report")
                continue
            for kind in ("setup", "hold"):
                for corner in ("slow", "fast"):
                    slack = number(row[f"{kind}_{corner}"])
                    if slack is None:
                        failures.append(f"bank {bank}: {path} {hop} has no {kind} path at the {corner} corner "
                                        f"in {mode} mode")
                        continue
                    if slack < 0 and (kind == "setup" or clocks_propagated):
                        failures.append(f"bank {bank}: {path} {hop} {kind} slack {slack:.1f} ps "
                                        f"at the {corner} corner in {mode} mode")
                    key = (bank, path, kind, corner)
                    if key not in worst or slack < worst[key]:
                        worst[key] = slack
    return worst


def latency(rows, bank, failures):
    """Edges from the start of each path to its end, even column first, and whether that is a lower bound."""
    stages = {"read": 0, "write": 0}
    bound = {"read": False, "write": False}
    for path, hop, starts, ends in HOPS:
        row = rows.get((bank, path, hop))
        if row is None:
            bound[path] = True
            continue
        if int(row["from_count"]) != starts or int(row["to_count"]) != ends:
            failures.append(f"bank {bank}: {path} {hop} found {row['from_count']} starts and "
                            f"{row['to_count']} ends, not {starts} and {ends}")
            bound[path] = True
            continue
        if int(row["reached"]) == ends:
            stages[path] += 1
        else:
            # An end that no path reaches within one stage lies behind another register, or is cut off.
            failures.append(f"bank {bank}: {path} {hop}: only {row['reached']} of {ends} ends are one "
                            f"register stage from the start")
            stages[path] += 2
            bound[path] = True
    edges = {}
    for path, registers in (("read", BUS_BITS), ("write", BUS_BITS)):
        row = rows.get((bank, path, "holding"))
        holds = row is not None and int(row["from_count"]) == registers and int(row["reached"]) == registers
        if not holds:
            failures.append(f"bank {bank}: the {path} register cannot hold its word for a cycle")
        edges[path] = tuple(stages[path] + (wait if holds else 0) for wait in WAIT[path])
        least = "at least " if bound[path] else ""
        if max(edges[path]) > MOST_EDGES:
            failures.append(f"bank {bank}: {path} latency is {least}{edges[path][0]} and {edges[path][1]} edges "
                            f"(even and odd column), over {MOST_EDGES} cycles")
        elif edges[path] != PLAN[path]:
            failures.append(f"bank {bank}: {path} latency is {least}{edges[path][0]} and {edges[path][1]} edges "
                            f"(even and odd column), the plan has {PLAN[path][0]} and {PLAN[path][1]}")
    return edges, bound


def wires(rows, bank, failures):
    """Longest and mean bus wire and the pin distance for each path, or None where missing."""
    found = {}
    for path in ("read", "write"):
        for hop in ("bus_longest", "bus_mean"):
            row = rows.get((bank, path, hop))
            value = number(row["wire_um"]) if row else None
            if row is not None and hop == "bus_longest" and int(row["reached"]) != BUS_BITS:
                failures.append(f"bank {bank}: only {row['reached']} of {BUS_BITS} {path} bus bits have a path "
                                f"to the shifter")
            if value is None:
                failures.append(f"bank {bank}: no {path} {hop.replace('_', ' ')} wire in the report")
            found[(path, hop)] = value
        row = rows.get((bank, path, "distance"))
        value = number(row["wire_um"]) if row else None
        if value is None:
            failures.append(f"bank {bank}: no {path} distance from the macro pins to the shifter registers")
        found[(path, "distance")] = value
    return found


def text(value, digits=1):
    return "none" if value is None else f"{value:.{digits}f}"


def table(columns, lines):
    widths = [max(len(cell) for cell in column) for column in zip(*(columns + lines))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule]
    out += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in columns]
    out.append(rule)
    out += ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in lines]
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description="per-bank latency, slack and distance from the bank timing report")
    parser.add_argument("report", help="table written by bank_report.tcl in functional mode")
    parser.add_argument("--shift", help="the same table in scan shift mode")
    parser.add_argument("--summary", help="write the summary table here too")
    args = parser.parse_args()

    rows, notes = read_rows(args.report)
    clocks_propagated = any("clocks propagated" in note for note in notes)
    failures = []
    worst = slacks(rows, "func", clocks_propagated, failures)
    shift_worst = {}
    if args.shift:
        shift_rows, shift_notes = read_rows(args.shift)
        shift_worst = slacks(shift_rows, "shift", clocks_propagated, failures)

    # worst of both modes, with the shift mode marked where it sets the figure
    def slack(bank, path, kind, corner):
        key = (bank, path, kind, corner)
        value = worst.get(key)
        other = shift_worst.get(key)
        if other is not None and (value is None or other < value):
            return f"{other:.1f}s"
        return text(value)

    columns = [
        ["bank", "read", "read", "write", "write", "read", "write", "read bus", "write bus", "read", "write"],
        ["", "setup SS", "hold FF", "setup SS", "hold FF", "edges", "edges", "wire um", "wire um", "pins to", "pins to"],
        ["", "ps", "ps", "ps", "ps", "", "", "max/mean", "max/mean", "lanes um", "inverse um"],
    ]
    lines = []
    latencies = {}
    for bank in range(BANKS):
        edges, bound = latency(rows, bank, failures)
        latencies[bank] = edges
        found = wires(rows, bank, failures)

        def edges_text(path):
            return (">=" if bound[path] else "") + "%d/%d" % edges[path]

        lines.append([
            str(bank),
            slack(bank, "read", "setup", "slow"), slack(bank, "read", "hold", "fast"),
            slack(bank, "write", "setup", "slow"), slack(bank, "write", "hold", "fast"),
            edges_text("read"), edges_text("write"),
            f"{text(found[('read', 'bus_longest')])}/{text(found[('read', 'bus_mean')])}",
            f"{text(found[('write', 'bus_longest')])}/{text(found[('write', 'bus_mean')])}",
            text(found[("read", "distance")]), text(found[("write", "distance")]),
        ])

    if len({(edges["read"], edges["write"]) for edges in latencies.values()}) > 1:
        listed = ", ".join(f"{bank} {'%d/%d' % edges['read']} {'%d/%d' % edges['write']}"
                           for bank, edges in latencies.items())
        failures.append(f"the banks differ in latency (bank, read and write edges): {listed}")

    out = table(columns, lines)
    out.append("")
    out.append(f"Timed with {'; '.join(note for note in notes if note.startswith('parasitics'))}.")
    others = []
    for kind, corner in (("setup", "fast"), ("hold", "slow")):
        values = [value for (bank, path, check, place), value in list(worst.items()) + list(shift_worst.items())
                  if check == kind and place == corner]
        if values:
            others.append(f"{kind} at FF {min(values):.1f} ps" if corner == "fast" else
                          f"{kind} at SS {min(values):.1f} ps")
    if others:
        out.append(f"The other corners are checked too, worst {' and '.join(others)}.")
    if args.shift:
        phrases = []
        for kind in ("setup", "hold"):
            changes = [shift_worst[key] - worst[key] for key in worst if key in shift_worst and key[2] == kind]
            if not changes:
                failures.append(f"no {kind} slack to compare between the modes")
            elif max(abs(change) for change in changes) < 0.05:
                phrases.append(f"the same {kind} slack")
            elif max(changes) - min(changes) < 0.05:
                phrases.append(f"{min(changes):+.1f} ps of {kind} slack")
            else:
                phrases.append(f"{min(changes):+.1f} to {max(changes):+.1f} ps of {kind} slack")
        out.append(f"In scan shift mode the same paths have {' and '.join(phrases)} against functional mode. "
                   f"Each figure is the worse of the two modes, marked s where shift mode sets it.")
    else:
        out.append("Scan shift mode was not timed.")
    out.append("Edges count even and odd column, and a bus bit's wire runs through its bank register "
               "between the macro pins and the shifter registers.")
    if not clocks_propagated:
        out.append("Hold slack is listed but not judged while the clocks are ideal, before the clock tree.")

    summary = "\n".join(out)
    print(summary)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(summary + "\n")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"bank report: {len(failures)} failures")
        return 1
    print(f"bank report: all {BANKS} banks within {MOST_EDGES} cycles and the plan's latency, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
