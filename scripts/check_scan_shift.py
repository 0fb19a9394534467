#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from liberty_models import models_for_netlist

CHAINS = 8
LEAST_WINDOW = 64


def read_chain_report(path):
    if not os.path.exists(path):
        raise SystemExit(f"error: no chain report {path}")
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise SystemExit(f"error: {path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def read_shifts(path, expected):
    """Input bits and output values (0, 1 or None for unknown) of each chain, line by line."""
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    done = None
    for line in open(path, errors="replace"):
        match = re.match(r"SHIFT (\d+) ([01xz]{%d}) ([01xz]{%d})\s*$" % (CHAINS, CHAINS), line)
        if match:
            for chain in range(CHAINS):
                bit_in = match.group(2)[CHAINS - 1 - chain]
                bit_out = match.group(3)[CHAINS - 1 - chain]
                if bit_in not in "01":
                    raise SystemExit(f"error: the bench drove an unknown scan_in[{chain}] in line {match.group(1)}")
                inputs[chain].append(int(bit_in))
                outputs[chain].append(int(bit_out) if bit_out in "01" else None)
        match = re.match(r"SHIFT DONE (\d+)", line)
        if match:
            done = int(match.group(1))
    if done != expected or any(len(bits) != expected for bits in inputs):
        raise SystemExit(f"error: the simulation did not complete {expected} shifts (see {path})")
    return inputs, outputs


def arrival(inputs, outputs):
    """Every (delay, inverted) for which the output repeats the input, over a window of at least LEAST_WINDOW bits."""
    count = len(inputs)
    pattern = sum(bit << index for index, bit in enumerate(inputs))
    ones = sum(1 << index for index, value in enumerate(outputs) if value == 1)
    known = sum(1 << index for index, value in enumerate(outputs) if value is not None)
    found = []
    for delay in range(count - LEAST_WINDOW + 1):
        mask = (1 << (count - delay)) - 1
        if (known >> delay) & mask != mask:
            continue
        seen = (ones >> delay) & mask
        if seen == pattern & mask:
            found.append((delay, False))
        elif seen == (pattern ^ mask) & mask:
            found.append((delay, True))
    return found


def describe(outputs):
    return "".join("x" if value is None else str(value) for value in outputs)


def main():
    parser = argparse.ArgumentParser(description="shift a random pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the layout flow")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench; the file list and plusargs are appended")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--macros", default="sim/*.v", help="models of the SRAM macros")
    parser.add_argument("--models", help="cell models made by liberty_models.py, else made here")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=256, help="shifts beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.netlist, args.bench):
        if not os.path.exists(path):
            raise SystemExit(f"error: no file {path}")
    if not args.platform and not args.models:
        raise SystemExit("error: set PLATFORM_DIR or give --platform")
    lengths = read_chain_report(args.chains)
    shifts = max(lengths.values()) + args.margin
    os.makedirs(args.out, exist_ok=True)

    # cell models and file list
    models, netlist = models_for_netlist(args.netlist, args.platform, os.path.join(args.out, "models"),
                                        args.models)
    macros = sorted(glob.glob(args.macros))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in [models] + macros + [netlist, args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    # shift
    log = os.path.join(args.out, "shift.log")
    command = shlex.split(args.simulator) + [file_list, f"+shifts={shifts}", f"+seed={args.seed}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"error: the simulation exited with {result.returncode} (see {log})")
    inputs, outputs = read_shifts(log, shifts)

    # each chain against the report
    failures = []
    for chain in range(CHAINS):
        length = lengths[chain]
        inverted = length % 2 == 1
        expected = "inverted" if inverted else "not inverted"
        found = arrival(inputs[chain], outputs[chain])
        if not found:
            failures.append(f"chain {chain}: the pattern never reaches scan_out[{chain}] in {shifts} shifts "
                            f"(report: {length} flops); last outputs {describe(outputs[chain][-32:])}")
            continue
        if len(found) > 1:
            failures.append(f"chain {chain}: the output matches the input at several delays {found[:4]}")
            continue
        delay, seen_inverted = found[0]
        seen = "inverted" if seen_inverted else "not inverted"
        if delay != length:
            failures.append(f"chain {chain}: the pattern arrives after {delay} shifts, {seen}, "
                            f"but the report gives {length} flops")
        elif seen_inverted != inverted:
            failures.append(f"chain {chain}: the pattern arrives after {delay} shifts {seen}, "
                            f"but a chain of {length} SDFH flops must leave it {expected}")
        else:
            print(f"chain {chain}: {length} flops, pattern arrives after {delay} shifts, {seen}")

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"scan shift: {len(failures)} of {CHAINS} chains fail")
        return 1
    print(f"scan shift: all {CHAINS} chains pass, {shifts} shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
