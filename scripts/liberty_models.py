#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

FLAVOURS = ("LVT", "SLVT", "RVT")
GROUPS = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")


def platform_libraries(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    found = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found += sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
    if not found:
        raise SystemExit(f"error: no Liberty files under {folder}")
    return found


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def clock_gates(text):
    """Cells whose Liberty describes an integrated clock gate, with the role of each pin."""
    gates = {}
    cell = None
    pin = None
    depth = 0
    for line in text.splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and depth == 1:
            cell = match.group(1)
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell and depth == 2:
            pin = match.group(1)
        match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", line)
        if match and cell:
            gates.setdefault(cell, {})["kind"] = match.group(1)
        match = re.match(r"\s*clock_gate_(clock|enable|test|out)_pin\s*:\s*true", line)
        if match and cell and pin:
            gates.setdefault(cell, {})[match.group(1)] = pin
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            cell = None
        if depth <= 2:
            pin = None
    return gates


def clock_gate_model(name, roles):
    if roles.get("kind") != "latch_posedge_precontrol":
        raise SystemExit(f"error: clock gate {name} is of kind {roles.get('kind')}, which has no model here")
    for role in ("clock", "enable", "out"):
        if role not in roles:
            raise SystemExit(f"error: clock gate {name} has no {role} pin in its Liberty")
    enable = roles["enable"]
    if "test" in roles:
        enable = f"{roles['enable']} | {roles['test']}"
    ports = [roles["clock"], roles["enable"]] + ([roles["test"]] if "test" in roles else []) + [roles["out"]]
    lines = [f"module {name}({', '.join(ports)});"]
    for port in ports[:-1]:
        lines.append(f"  input {port};")
    lines.append(f"  output {roles['out']};")
    lines.append("  reg open;")
    lines.append(f"  always @* if (!{roles['clock']}) open = {enable};")
    lines.append(f"  assign {roles['out']} = {roles['clock']} & open;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(libraries, folder, output):
    """Functional models of every cell that the Liberty files describe, by Yosys, plus the clock gates,
    whose statetables Yosys cannot read."""
    os.makedirs(folder, exist_ok=True)
    script = []
    gates = {}
    for index, path in enumerate(libraries):
        text = read_text(path)
        plain = os.path.join(folder, f"library{index}.lib")
        with open(plain, "w") as handle:
            handle.write(text)
        script.append(f"read_liberty -ignore_miss_func {plain}")
        gates.update(clock_gates(text))
    generated = os.path.join(folder, "liberty_cells.v")
    script.append(f"write_verilog -noattr {generated}")
    log = os.path.join(folder, "liberty_models.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(generated):
        raise SystemExit(f"error: the Liberty files could not be turned into models (see {log})")
    text = read_text(generated)
    modeled = set(re.findall(r"^module (\w+)\(", text, re.M))
    with open(output + ".part", "w") as handle:
        handle.write(text)
        for name in sorted(gates):
            if name not in modeled:
                handle.write(clock_gate_model(name, gates[name]))
                modeled.add(name)
    os.replace(output + ".part", output)
    for path in glob.glob(os.path.join(folder, "library*.lib")):
        os.remove(path)
    return modeled


def netlist_cells(path):
    """Cell names of a flat netlist, each with whether some instance of it connects a pin."""
    cells = {}
    text = read_text(path)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, _, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        cells[master] = cells.get(master, False) or bool(body.strip())
    return cells


def models_for_netlist(netlist, platform, folder, models=None):
    """The model file for a netlist, and a copy of the netlist without the cells that connect no pin (taps,
    fill), which only slow the simulation. Any other cell without a model fails."""
    os.makedirs(folder, exist_ok=True)
    if models:
        output = models
        modeled = set(re.findall(r"^module (\w+)\(", read_text(models), re.M))
    else:
        output = os.path.join(folder, "cells.v")
        modeled = write_models(platform_libraries(platform), folder, output)
    missing = []
    physical = []
    for master, connected in sorted(netlist_cells(netlist).items()):
        if master in modeled or not re.search(r"_ASAP7_75t_\w+$", master):
            continue
        if connected:
            missing.append(master)
        else:
            physical.append(master)
    if missing:
        raise SystemExit(f"error: no Liberty function for the cells {', '.join(missing)}")
    logic = os.path.join(folder, "netlist.v")
    pattern = re.compile(r"^\s*(%s)\s+\S+\s*\(\s*\);\s*$" % "|".join(physical)) if physical else None
    with open(logic, "w") as handle:
        for line in read_text(netlist).splitlines(keepends=True):
            if pattern is None or not pattern.match(line):
                handle.write(line)
    return output, logic


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the ASAP7 cells from their Liberty files")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--netlist", help="also fail on a cell of this netlist with no function, and write a copy "
                        "of it without taps and fill")
    parser.add_argument("--out", required=True, help="folder for the models")
    args = parser.parse_args()
    if not args.platform:
        raise SystemExit("error: set PLATFORM_DIR or give --platform")
    if args.netlist:
        print(" ".join(models_for_netlist(args.netlist, args.platform, args.out)))
    else:
        output = os.path.join(args.out, "cells.v")
        write_models(platform_libraries(args.platform), args.out, output)
        print(output)


if __name__ == "__main__":
    sys.exit(main())
