#!/usr/bin/env python3
"""Compare the ECO repair's view of the port budgets with sessions of one corner."""
import argparse
import csv
import sys


def read_table(path):
    rows = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["group", "corner", "setup_ps", "hold_ps"]:
            sys.exit(f"error: {path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            rows[row["group"], row["corner"]] = row
    if not rows:
        sys.exit(f"error: {path}: no rows")
    return rows


def value(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--repair", required=True, help="port slacks of the repair session, both corners")
    parser.add_argument("--single", nargs="+", required=True, help="port slacks of one-corner sessions, same layout")
    parser.add_argument("--final", nargs="*", default=[], help="port slacks of the final timing, for the record")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--summary", help="write the table here too")
    args = parser.parse_args()

    repair = read_table(args.repair)
    single = {}
    for path in args.single:
        single.update(read_table(path))
    final = {}
    for path in args.final:
        final.update(read_table(path))

    # setup binds at the slow corner and hold at the fast one
    compared = [("setup_ps", "slow"), ("hold_ps", "fast")]
    groups = list(dict.fromkeys(group for group, _ in repair))
    lines = [f"{'group':<15}{'check':<12}{'repair':>9}{'one corner':>12}{'final':>9}"]
    faults = []
    for group in groups:
        for column, corner in compared:
            if (group, corner) not in repair:
                faults.append(f"{group}: no {corner} row in the repair's table")
                continue
            if (group, corner) not in single:
                faults.append(f"{group}: no {corner} row in the one-corner tables")
                continue
            seen = value(repair[group, corner][column])
            expected = value(single[group, corner][column])
            last = final.get((group, corner), {}).get(column, "")
            check = f"{column[:-3]} {corner}"
            lines.append(f"{group:<15}{check:<12}{repair[group, corner][column]:>9}"
                         f"{single[group, corner][column]:>12}{last:>9}")
            if (seen is None) != (expected is None):
                faults.append(f"{group}: {check} is timed in one table only")
            elif seen is not None and abs(seen - expected) > args.tolerance:
                faults.append(f"{group}: {check} reads {seen:.2f} ps in the repair and {expected:.2f} ps alone, "
                              f"over {args.tolerance} ps apart")
    for group, corner in single:
        if group not in groups:
            faults.append(f"{group}: missing from the repair's table")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(text + "\n")
    for fault in faults:
        print(f"error: {fault}", file=sys.stderr)
    if faults:
        sys.exit(1)
    print(f"{len(groups)} port groups agree within {args.tolerance} ps")


if __name__ == "__main__":
    main()
