#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def shift_values(line, shift):
    """Adds the shift to every number inside the quoted table rows of a values line."""
    def shifted(match):
        return NUMBER.sub(lambda number: f"{float(number.group()) + shift:g}", match.group())

    return re.sub(r'"[^"]*"', shifted, line)


def main():
    parser = argparse.ArgumentParser(description="copy a Liberty model with the tables of one timing group shifted")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift", type=float, required=True, help="added to every value of the group's tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        lines = handle.readlines()
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)')
    output = []
    depth = 0
    pin_depth = None
    group = None
    done = False
    for line in lines:
        if not done and pin_depth is None and pin_line.match(line):
            pin_depth = depth
        if pin_depth is not None and group is None and re.match(r"^\s*timing\s*\(\s*\)", line):
            group = {"depth": depth, "lines": []}
        if group is not None:
            group["lines"].append(line)
        else:
            output.append(line)
        depth += line.count("{") - line.count("}")
        if group is not None and depth == group["depth"]:
            text = "".join(group["lines"])
            if re.search(r"timing_type\s*:\s*" + re.escape(args.timing_type) + r"\s*;", text):
                in_values = False
                for part in group["lines"]:
                    in_values = in_values or "values" in part
                    output.append(shift_values(part, args.shift) if in_values else part)
                    if ");" in part:
                        in_values = False
                done = True
            else:
                output.extend(group["lines"])
            group = None
        if pin_depth is not None and depth == pin_depth:
            pin_depth = None
    if not done:
        raise SystemExit(f"error: no {args.timing_type} group under pin {args.pin} in {args.liberty}")
    with open(args.out, "w") as handle:
        handle.writelines(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
