#!/usr/bin/env python3
import argparse
import os
import re
import sys

from flat_netlist import LATCH, PASS_THROUGH, Netlist, NetlistError, read_groups, sort_into_groups, spare_flops, unit_of

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]")


def read_chain_report(path):
    if not os.path.exists(path):
        raise SystemExit(f"error: no chain report {path}")
    lengths = {}
    total = None
    for line in open(path):
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        match = re.match(r"flops in chains: (\d+)", line)
        if match:
            total = int(match.group(1))
    if sorted(lengths) != list(range(CHAINS)) or total is None:
        raise SystemExit(f"error: {path} does not list chains 0 to {CHAINS - 1} and their total")
    return lengths, total


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist

    def reach(self, net):
        """Scan inputs, lockup latch inputs and ports fed by a net, through buffers and inverters."""
        loads, ports, nets, visited = [], [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for cell, pin in self.netlist.loads.get(current, []):
                if cell == "PORT":
                    ports.append(pin)
                    continue
                master = self.netlist.master(cell)
                if pin == "SI" and SCAN_FLOP.match(master):
                    loads.append((cell, pin))
                elif pin == "D" and LATCH.match(master):
                    loads.append((cell, pin))
                elif pin == "A" and PASS_THROUGH.match(master):
                    nets.append(self.netlist.net(cell, "Y"))
        return loads, ports

    def chain(self, index):
        """Flops of one chain in order, lockup latches passed, and an error text where it breaks."""
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in self.netlist.ports or port_out not in self.netlist.ports:
            return [], 0, f"the netlist has no port {port_in} or {port_out}"
        flops, latches, seen = [], 0, set()
        net = self.netlist.resolve(port_in)
        while True:
            loads, ports = self.reach(net)
            latched = [(cell, pin) for cell, pin in loads if pin == "D" and self.leads_on(cell)]
            steps = [(cell, pin) for cell, pin in loads if pin == "SI"] + latched
            if port_out in ports and not steps:
                return flops, latches, None
            if len(steps) != 1:
                where = f"after {flops[-1]}" if flops else f"at {port_in}"
                if not steps:
                    return flops, latches, f"stops {where} and does not reach {port_out}"
                return flops, latches, f"forks {where} into {', '.join(cell for cell, _ in steps[:3])}"
            cell, pin = steps[0]
            if cell in seen:
                return flops, latches, f"loops back to {cell}"
            seen.add(cell)
            if pin == "D":
                latches += 1
                net = self.netlist.net(cell, "Q")
                continue
            flops.append(cell)
            net = self.netlist.net(cell, "QN")

    def leads_on(self, latch):
        loads, ports = self.reach(self.netlist.net(latch, "Q"))
        return bool(loads) or any(port.startswith("scan_out[") for port in ports)

    def driven_by(self, cell, pin, port):
        net = self.netlist.net(cell, pin)
        for _ in range(64):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return False
            if driver[0] == "PORT":
                return driver[1] == port
            if not PASS_THROUGH.match(self.netlist.master(driver[0])) or driver[1] != "Y":
                return False
            net = self.netlist.net(driver[0], "A")
        return False


def main():
    parser = argparse.ArgumentParser(description="share of flops on the scan chains, traced in the netlist")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist with the chains stitched")
    parser.add_argument("--chains", required=True, help="chain report of the layout flow")
    parser.add_argument("--reasons", default=os.path.join(os.path.dirname(__file__), "off_chain_flops.tsv"),
                        help="table of the flops that may stay off the chains, with the reason of each")
    args = parser.parse_args()

    lengths, reported = read_chain_report(args.chains)
    try:
        netlist = Netlist(args.netlist)
        rows = read_groups(args.reasons)
    except NetlistError as error:
        raise SystemExit(f"error: {error}")
    flops = [name for name in netlist.registers() if not LATCH.match(netlist.master(name))]
    spares = set(spare_flops(netlist, flops))
    flops = [name for name in flops if name not in spares]
    if not flops:
        raise SystemExit(f"error: no flops in {args.netlist}")

    # chains from scan_in to scan_out
    failures = []
    tracer = Tracer(netlist)
    chained = {}
    for index in range(CHAINS):
        members, latches, error = tracer.chain(index)
        for name in members:
            chained[name] = index
        if error:
            failures.append(f"chain {index} {error}")
            continue
        print(f"chain {index}: {len(members)} flops, lockup latches {latches}, reaches scan_out[{index}]")
        if len(members) != lengths[index]:
            failures.append(f"chain {index} holds {len(members)} flops in the netlist, the report gives {lengths[index]}")
    if not failures and len(chained) != reported:
        failures.append(f"the chains hold {len(chained)} flops in the netlist, the report gives {reported}")
    for name in chained:
        if not tracer.driven_by(name, "SE", "scan_en"):
            failures.append(f"flop {name} is on chain {chained[name]} but its SE pin is not driven from scan_en")

    # share by unit
    units = {}
    for name in flops:
        unit, _ = unit_of(name)
        counts = units.setdefault(unit, [0, 0])
        counts[0] += 1
        counts[1] += name in chained
    print(f"{'unit':<28} {'flops':>7} {'chained':>8} {'share':>8}")
    for unit, (total, count) in sorted(units.items()):
        print(f"{unit:<28} {total:>7} {count:>8} {100.0 * count / total:>7.2f}%")
    on_chains = sum(name in chained for name in flops)
    print(f"{'all':<28} {len(flops):>7} {on_chains:>8} {100.0 * on_chains / len(flops):>7.2f}%")
    print(f"spare flops left out of the share: {len(spares)} (spare cells for metal-only changes, outputs open)")

    # flops left off
    off = [name for name in flops if name not in chained]
    members, unlisted = sort_into_groups(off, rows)
    print(f"flops off the chains by listed reason ({args.reasons}): {len(off)}")
    for text, _, reason in rows:
        print(f"  {len(members[text]):>5}  {text}  ({reason})")
        if not members[text]:
            failures.append(f"the listed group {text} matches no flop off the chains")
    for name in unlisted:
        failures.append(f"flop {name} ({netlist.master(name)}) is off the chains with no listed reason")

    for text in failures:
        print(f"FAIL {text}")
    if failures:
        print(f"scan share check failed ({len(failures)} faults)")
        return 1
    print(f"scan share: {on_chains} of {len(flops)} flops on {CHAINS} chains, {len(off)} off them with a listed reason, "
          f"{len(spares)} spare flops apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
