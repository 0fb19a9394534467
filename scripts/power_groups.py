#!/usr/bin/env python3
"""Sum sign-off's per-instance power report by group of cells, in mW."""
import argparse
import collections
import csv
import re
import sys

from flat_netlist import Netlist, NetlistError, spare_flops

GROUPS = ["clock buffers", "clock gates", "flip-flops", "hold buffers", "other buffers", "logic", "SRAM views",
          "spares"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w"]
SPARE = re.compile(r"^spare_(g\d+|revision)_")
CLOCK_BUFFER = ("clkbuf_", "clkload")


def group_of(instance, cell):
    name = instance.lstrip("\\")
    if SPARE.match(name):
        return "spares"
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


def splittable(name):
    return name.startswith(CLOCK_BUFFER) or bool(SPARE.match(name))


def read_table(path):
    rows = {}
    try:
        table = open(path)
    except OSError as error:
        raise SystemExit(f"error: cannot read {path}: {error.strerror}")
    with table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise SystemExit(f"error: {path} lacks the columns {', '.join(missing)}")
        for row in reader:
            cell = row["cell"]
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            name = row["instance"].lstrip("\\")
            try:
                dynamic = float(row["internal_w"]) + float(row["switching_w"])
                leakage = float(row["leakage_w"])
            except (TypeError, ValueError):
                raise SystemExit(f"error: {path} line {reader.line_num} holds no power figures for {name}")
            if name in rows:
                raise SystemExit(f"error: {path} line {reader.line_num} repeats the instance {name}")
            rows[name] = (cell, dynamic, leakage)
    if not rows:
        raise SystemExit("error: no instance rows")
    return rows


def tree_shares(netlist):
    """Share of each clock buffer's power that serves spare flops, the buffers whose share is an estimate, and the
    number of buffers above the leaves that serve spare and other flops."""
    buffers = {name for name in netlist.instances if name.startswith(CLOCK_BUFFER)}
    spares = set(spare_flops(netlist, netlist.registers()))
    children, sinks = {}, {}
    for name in buffers:
        net = netlist.net(name, "Y")
        loads = netlist.loads.get(net, []) if net else []
        children[name] = [cell for cell, _ in loads if cell in buffers]
        sinks[name] = [cell in spares and pin == "CLK" for cell, pin in loads if cell not in buffers]

    # spare and other sinks below each buffer
    reached, open_buffers = {}, set()

    def count(name):
        if name in open_buffers:
            raise SystemExit(f"error: the clock tree loops through {name}")
        if name not in reached:
            open_buffers.add(name)
            spare = sum(sinks[name])
            other = len(sinks[name]) - spare
            for child in children[name]:
                below = count(child)
                spare += below[0]
                other += below[1]
            open_buffers.discard(name)
            reached[name] = (spare, other)
        return reached[name]

    for name in buffers:
        count(name)

    # A buffer that reaches no sink is a dummy load and goes with the buffer that drives it.
    shares, estimates, shared_above = {}, set(), 0
    for name in buffers:
        spare, other = reached[name]
        leaf = all(reached[child] == (0, 0) for child in children[name])
        if spare and not other:
            shares[name] = 1.0
        elif spare and leaf:
            shares[name] = spare / (spare + other)
            estimates.add(name)
        elif spare:
            shared_above += 1
    for name in buffers:
        if reached[name] == (0, 0):
            driver = netlist.drivers.get(netlist.net(name, "A"), ("", ""))[0]
            if driver in shares:
                shares[name] = shares[driver]
                if driver in estimates:
                    estimates.add(name)
    return shares, estimates, shared_above


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of sign-off's power check")
    parser.add_argument("--netlist", help="routed netlist of the same layout, to give the spares their share of "
                        "the clock tree")
    args = parser.parse_args()
    rows = read_table(args.instances)

    # own power of every cell
    power = collections.Counter()
    count = collections.Counter()
    leakage = 0.0
    for name, (cell, dynamic, leak) in rows.items():
        group = group_of(name, cell)
        count[group] += 1
        if group == "spares":
            power[group] += dynamic + leak
        else:
            power[group] += dynamic
            leakage += leak

    # clock tree share of the spares
    tree = None
    if args.netlist:
        try:
            netlist = Netlist(args.netlist)
        except NetlistError as error:
            raise SystemExit(f"error: {error}")
        shares, estimates, shared_above = tree_shares(netlist)
        absent = sorted(name for name in netlist.instances if splittable(name) and name not in rows)
        stale = sorted(name for name in rows if splittable(name) and name not in netlist.instances)
        for name in absent[:5]:
            print(f"FAIL {name} of the netlist has no row in {args.instances}")
        for name in stale[:5]:
            print(f"FAIL {name} of {args.instances} is not in the netlist")
        if absent or stale:
            print(f"power groups failed: {len(absent)} clock buffers or spares of the netlist without a row, "
                  f"{len(stale)} rows of clock buffers or spares not in the netlist")
            return 1
        tree = estimate = 0.0
        for name, share in shares.items():
            cell, dynamic, leak = rows[name]
            group = group_of(name, cell)
            power[group] -= share * dynamic
            leakage -= share * leak
            power["spares"] += share * (dynamic + leak)
            tree += share * (dynamic + leak)
            if name in estimates:
                estimate += share * (dynamic + leak)
            elif share == 1.0:
                count[group] -= 1
                count["spares"] += 1

    total = sum(power.values()) + leakage
    print(f"{'group':<16}{'cells':>9}{'mW':>9}")
    for group in GROUPS:
        print(f"{group:<16}{count[group]:>9}{power[group] * 1e3:>9.2f}")
    print(f"{'leakage':<16}{'':>9}{leakage * 1e3:>9.2f}")
    print(f"{'total':<16}{len(rows):>9}{total * 1e3:>9.2f}")
    print(f"{'total less SRAM':<16}{'':>9}{(total - power['SRAM views']) * 1e3:>9.2f}")
    print("the spares row holds the spare cells' leakage too, the leakage row that of the other cells")
    if tree is None:
        print("spares' share of the clock tree: left out, since no netlist was given")
        return 0
    whole = sum(1 for name, share in shares.items() if share == 1.0 and name not in estimates)
    print(f"spares' share of the clock tree: {tree * 1e3:.2f} mW of the spares row, from {whole} clock buffers "
          f"that serve spare flops only and {len(shares) - whole} in part")
    print(f"  {estimate * 1e3:.2f} mW of it is an estimate by sink count: each leaf buffer that serves both gives "
          f"the spares the share of its sinks that are spare flops")
    if shared_above:
        print(f"  {shared_above} clock buffers above the leaves serve spare and other flops and stay with the clock "
              f"buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
