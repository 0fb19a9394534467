#!/usr/bin/env python3
import argparse
import re
import sys

from flat_netlist import Netlist, NetlistError

PORT_BUFFER = re.compile(r"^port_buffer_\d+$")
BUFFER_CELL = re.compile(r"^BUFx")
SHOWN = 8


def port_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def cell_pins(netlist, net):
    """Cell pins on a net, its driver first, and the ports on it."""
    pins, ports = [], []
    driver = netlist.drivers.get(net)
    for cell, pin in ([driver] if driver else []) + netlist.loads.get(net, []):
        if cell == "PORT":
            ports.append(pin)
        else:
            pins.append((cell, pin))
    return pins, ports


def port_buffer_pin(netlist, cell, pin, wanted):
    return bool(PORT_BUFFER.match(cell)) and bool(BUFFER_CELL.match(netlist.master(cell))) and pin == wanted


def read_unread(path):
    ports = {}
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip()]
    if not lines or lines[0].split("\t") != ["port", "reason"]:
        raise SystemExit(f"error: {path}: the first line must be 'port<TAB>reason'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip():
            raise SystemExit(f"error: {path}:{number}: a port and its reason are needed")
        ports[fields[0]] = fields[1]
    return ports


def describe(netlist, cell, pin):
    return f"{cell}/{pin} ({netlist.master(cell)})"


def main():
    parser = argparse.ArgumentParser(description="every port behind a port buffer of its own in a flat netlist")
    parser.add_argument("--netlist", required=True, help="flat routed netlist")
    parser.add_argument("--clocks", default="clk,axi_clk", help="input ports that feed a clock tree instead")
    parser.add_argument("--unread", help="table of the input ports that the RTL leaves unread, with the reason")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        raise SystemExit(f"error: {error}")
    if not netlist.ports:
        raise SystemExit(f"error: {args.netlist} declares no ports")
    clocks = [name for name in args.clocks.split(",") if name]
    unread = read_unread(args.unread) if args.unread else {}

    # ports against the module header
    faults = {}
    declared = {base_name(name) for name in netlist.ports}
    for name in netlist.header:
        if name not in declared:
            faults.setdefault("ports of the module header without a direction", []).append((name, ""))
    for name in sorted(declared - set(netlist.header)):
        faults.setdefault("declared ports missing from the module header", []).append((name, ""))
    for name in clocks:
        if netlist.ports.get(name) != "input":
            faults.setdefault("clock ports that are not inputs of the netlist", []).append((name, ""))
    for name in unread:
        if netlist.ports.get(name) != "input":
            faults.setdefault("listed unread ports that are not inputs of the netlist", []).append((name, ""))

    # every port and its one cell
    checked = {"input": 0, "output": 0, "unread": 0}
    for name in sorted(netlist.ports, key=port_order):
        direction = netlist.ports[name]
        if name in clocks:
            continue
        if direction not in checked:
            faults.setdefault(f"{direction} ports, which take no port buffer", []).append((name, ""))
            continue
        checked[direction] += 1
        net = netlist.resolve(name)
        if net is None:
            faults.setdefault(f"{direction} ports without a net", []).append((name, ""))
            continue
        pins, ports = cell_pins(netlist, net)
        others = [port for port in ports if port != name]
        if others:
            faults.setdefault(f"{direction} ports that share their net with another port", []).append(
                (name, f"with {others[0]}"))
        wanted = "A" if direction == "input" else "Y"
        buffers = [(cell, pin) for cell, pin in pins if port_buffer_pin(netlist, cell, pin, wanted)]
        extra = [(cell, pin) for cell, pin in pins if (cell, pin) not in buffers[:1]]
        if direction == "input" and name in unread:
            if not pins:
                checked["unread"] += 1
                continue
            kind = "input ports listed as unread that reach a cell"
        elif direction == "input":
            if not pins:
                kind = "input ports that reach no cell"
            elif not buffers:
                kind = "input ports that drive a cell other than a port buffer"
            elif extra:
                kind = "input ports that drive other cells beside their port buffer"
            else:
                continue
        else:
            if not pins:
                kind = "output ports that no cell drives"
            elif not buffers:
                kind = "output ports not driven by a port buffer"
            elif extra:
                kind = "output ports that reach other cells beside their port buffer"
            else:
                continue
        where = "at " + describe(netlist, *extra[0]) if extra else ""
        if len(extra) > 1:
            where += f" and {len(extra) - 1} more pins"
        faults.setdefault(kind, []).append((name, where))

    if not checked["input"] and not checked["output"]:
        raise SystemExit("error: no port is left to check once the clocks are left out")

    # one line for each kind of fault
    for kind, entries in faults.items():
        shown = ", ".join(f"{name} {where}".strip() for name, where in entries[:SHOWN])
        more = f", and {len(entries) - SHOWN} more" if len(entries) > SHOWN else ""
        print(f"FAIL {kind} ({len(entries)}): {shown}{more}")
    left_out = " and ".join(filter(None, [", ".join(clocks[:-1]), clocks[-1]])) if clocks else "none"
    counts = (f"{checked['input']} input and {checked['output']} output ports checked, of the inputs "
              f"{checked['unread']} listed as unread, clocks left out: {left_out}")
    if faults:
        failed = len({name for entries in faults.values() for name, _ in entries})
        print(f"port buffer check failed, ports at fault: {failed} ({counts})")
        return 1
    print(f"port buffers: every port behind a port buffer of its own ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
