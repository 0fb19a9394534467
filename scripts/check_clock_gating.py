#!/usr/bin/env python3
import argparse
import os
import sys

from flat_netlist import (CLOCK_GATE, LATCH, PASS_THROUGH, Netlist, NetlistError, read_groups, rtl_name,
                          sort_into_groups, spare_flops, unit_of)

MAX_DEPTH = 256

# share of 1.0, to the two decimals it was recorded with
GATED_FLOOR = "94.42"


def trace_clock(netlist, instance, pin):
    """The port behind a clock pin and the clock gates passed on the way, or an error text."""
    gates = []
    net = netlist.net(instance, pin)
    for _ in range(MAX_DEPTH):
        if net is None:
            return None, gates, f"its {pin} pin is not connected"
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, gates, f"net {net} has no driver"
        cell, output = driver
        if cell == "PORT":
            return output, gates, None
        master = netlist.master(cell)
        if CLOCK_GATE.match(master) and output == "GCLK":
            gates.append(cell)
            net = netlist.net(cell, "CLK")
        elif PASS_THROUGH.match(master) and output == "Y":
            net = netlist.net(cell, "A")
        else:
            return None, gates, f"net {net} is driven by {cell} ({master}), which is no buffer, inverter or clock gate"
    return None, gates, f"no port within {MAX_DEPTH} cells"


def share(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


def hundredths(part, whole):
    """A share in hundredths of a percent, rounded half up, in integers so that a boundary compares exactly."""
    return (20000 * part + whole) // (2 * whole)


def main():
    parser = argparse.ArgumentParser(description="share of registers clocked through a clock gate, by unit")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--groups", default=os.path.join(os.path.dirname(__file__), "ungated_registers.tsv"),
                        help="table of the registers that may run ungated, with the reason of each")
    parser.add_argument("--clocks", default="clk,axi_clk", help="ports that may clock a register")
    parser.add_argument("--floor", default=GATED_FLOOR,
                        help="least share of the functional registers that a clock gate drives, in percent")
    args = parser.parse_args()
    try:
        whole, _, fraction = args.floor.partition(".")
        if len(fraction) > 2:
            raise ValueError
        floor = int(whole) * 100 + int((fraction + "00")[:2])
    except ValueError:
        raise SystemExit(f"error: --floor {args.floor} is not a percentage with at most two decimals")

    try:
        netlist = Netlist(args.netlist)
        rows = read_groups(args.groups)
    except NetlistError as error:
        raise SystemExit(f"error: {error}")
    clocks = args.clocks.split(",")
    registers = netlist.registers()
    spares = spare_flops(netlist, registers)
    registers = [name for name in registers if name not in set(spares)]
    if not registers:
        raise SystemExit(f"error: no registers in {args.netlist}")

    # trace every register clock
    failures = []
    ungated = []
    gated_names = []
    units = {}
    domains = {}
    for name in registers:
        port, gates, error = trace_clock(netlist, name, "CLK")
        if error:
            failures.append(f"the clock of {name} cannot be traced to a port: {error}")
            continue
        if port not in clocks:
            failures.append(f"{name} is clocked from port {port}, which is not one of {', '.join(clocks)}")
            continue
        domains[port] = domains.get(port, 0) + 1
        unit, part = unit_of(name)
        for key in ((unit, ""), (unit, part)) if part else ((unit, ""),):
            counts = units.setdefault(key, [0, 0])
            counts[0] += 1
            counts[1] += bool(gates)
        if gates:
            gated_names.append(name)
        else:
            ungated.append(name)

    # Spare flops are no functional registers, but a metal change can only use one whose clock reaches a port.
    spare_clocks = {}
    for name in spares:
        port, _, error = trace_clock(netlist, name, "CLK")
        if error:
            failures.append(f"the clock of spare flop {name} cannot be traced to a port: {error}")
        elif port not in clocks:
            failures.append(f"spare flop {name} is clocked from port {port}, which is not one of {', '.join(clocks)}")
        else:
            spare_clocks[port] = spare_clocks.get(port, 0) + 1

    # share by unit
    print(f"{'unit':<36} {'registers':>9} {'gated':>7} {'share':>8}")
    for unit in sorted({unit for unit, _ in units}):
        total, gated = units[(unit, "")]
        print(f"{unit:<36} {total:>9} {gated:>7} {share(gated, total):>8}")
        parts = sorted(part for name, part in units if name == unit and part)
        for part in parts:
            total, gated = units[(unit, part)]
            print(f"  {part:<34} {total:>9} {gated:>7} {share(gated, total):>8}")
    traced = sum(counts[0] for key, counts in units.items() if not key[1])
    gated = sum(counts[1] for key, counts in units.items() if not key[1])
    latches = sum(1 for name in registers if LATCH.match(netlist.master(name)))
    print(f"{'all':<36} {traced:>9} {gated:>7} {share(gated, traced):>8}")
    print(f"{len(registers)} registers, of which {latches} are latches, " +
          ", ".join(f"{count} on {port}" for port, count in sorted(domains.items())))
    print(f"spare flops left out of the share: {len(spares)} (spare cells for metal-only changes, outputs open)" +
          "".join(f", {count} on {port}" for port, count in sorted(spare_clocks.items())))

    # macro clocks
    macros = sorted(name for name, (master, pins) in netlist.instances.items()
                    if "_ASAP7_" not in master and "clk" in pins)
    gated_macros = 0
    for name in macros:
        port, gates, error = trace_clock(netlist, name, "clk")
        if error:
            failures.append(f"the clock of macro {name} cannot be traced to a port: {error}")
        elif not gates:
            failures.append(f"macro {name} is clocked from {port} without a clock gate")
        gated_macros += bool(gates)
    if macros:
        print(f"{gated_macros} of {len(macros)} macros clocked through a clock gate")

    if traced and hundredths(gated, traced) < floor:
        failures.append(f"the gated share {share(gated, traced)} ({gated} of {traced}) is below the floor of "
                        f"{args.floor}%")

    # ungated groups against the table
    members, unlisted = sort_into_groups(ungated, rows)
    # A row names registers that run ungated for its reason, so one that also matches a gated register is wider
    # than its reason, and would pass that register under a false one if synthesis left it ungated.
    gated_rtl = sorted(rtl_name(name) for name in gated_names)
    wide = {text: [name for name in gated_rtl if pattern.match(name)] for text, pattern, _ in rows}
    print(f"ungated registers by listed group ({args.groups}):")
    # Cells that the layout adds, such as the lockup latches, lie outside the RTL's units, and whether they take a
    # gated clock depends on the scan order, so their group may be empty.
    for text, _, reason in rows:
        print(f"  {len(members[text]):>5}  {text}  ({reason})")
        if not members[text] and text.startswith("u_"):
            failures.append(f"the listed group {text} matches no ungated register")
        if wide[text] and text.startswith("u_"):
            more = f" and {len(wide[text]) - 1} more" if len(wide[text]) > 1 else ""
            failures.append(f"the listed group {text} also matches gated register {wide[text][0]}{more}")
    for name in unlisted:
        failures.append(f"ungated register {name} matches no listed group")

    for text in failures:
        print(f"FAIL {text}")
    if failures:
        print(f"clock gating check failed ({len(failures)} faults)")
        return 1
    print(f"clock gating: {share(gated, traced)} of the registers gated, at least {args.floor}%, every ungated "
          f"register listed in a group that matches no gated one, {len(spares)} spare flops apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
