#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_PIN_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]')


def fail(message):
    raise SystemExit(f"error: {message}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal position
        if tokens[position] != "(":
            fail(f"{path}: expected '(' at token {position}")
        position += 1
        found = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                found.append(unquote(tokens[position]))
            position += 1
        position += 1
        return found

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                node.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                args = arguments()
                if tokens[position] == "{":
                    position += 1
                    node.children.append(group(name, args))
                elif tokens[position] == ";":
                    position += 1
                    node.complex[name] = args
                else:
                    node.complex[name] = args
            else:
                fail(f"{path}: cannot read the statement at '{name} {tokens[position]}'")
        position += 1
        return node

    if tokens[:1] != ["library"]:
        fail(f"{path} does not start with a library group")
    position = 1
    args = arguments()
    if tokens[position] != "{":
        fail(f"{path}: the library group has no body")
    position += 1
    library = group("library", args)
    if position != len(tokens):
        fail(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Table:
    def __init__(self, node, templates):
        name = node.args[0] if node.args else "scalar"
        template = templates.get(name, {}) if name != "scalar" else {}
        if name != "scalar" and name not in templates:
            fail(f"table template {name} is not defined")
        self.variables = [template[key] for key in ("variable_1", "variable_2", "variable_3") if key in template]
        indices = []
        for number, variable in enumerate(self.variables, start=1):
            key = f"index_{number}"
            source = node.complex.get(key) or template.get(key)
            if source is None:
                fail(f"table of template {name} has no {key}")
            indices.append(numbers(",".join(source)))
        self.indices = indices
        rows = [numbers(row) for row in node.complex.get("values", [])]
        if not rows:
            fail(f"table of template {name} has no values")
        if len(self.variables) == 0:
            self.values = rows[0][0]
        elif len(self.variables) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        elif len(self.variables) == 2:
            self.values = rows
        else:
            fail(f"table of template {name} has three variables, which this check does not read")
        if len(self.variables) >= 1 and len(self.indices[0]) != len(self.values):
            fail(f"table of template {name} has {len(self.values)} rows for {len(self.indices[0])} index values")
        if len(self.variables) == 2 and any(len(row) != len(self.indices[1]) for row in self.values):
            fail(f"table of template {name} has a row that does not match index_2")

    def evaluate(self, point):
        for variable in self.variables:
            if variable not in point:
                fail(f"no value for the table variable {variable}")
        if not self.variables:
            return self.values
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    """Linear between the two nearest index values, and linear beyond the ends, as timers extrapolate."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_flat(path):
    conditions = {}
    ports = {}
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "condition" and len(fields) == 3:
                conditions[fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == "arc" and len(fields) == 6:
                key = tuple(fields[1:5])
                if key in arcs:
                    fail(f"{path}:{number}: a second figure for {' '.join(key)}")
                arcs[key] = float(fields[5])
            else:
                fail(f"{path}:{number}: unread line '{line.rstrip()}'")
    for name in ("input_slew", "output_load", "cell_derate_early", "cell_derate_late"):
        if name not in conditions:
            fail(f"{path} gives no {name}")
    if not ports or not arcs:
        fail(f"{path} lists no ports or no arcs")
    return conditions, ports, arcs


def model_arcs(library, conditions):
    templates = {}
    for node in library.find("lu_table_template"):
        entry = {key: value for key, value in node.attributes.items()}
        entry.update({key: value for key, value in node.complex.items()})
        templates[node.args[0]] = entry
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"the model holds {len(cells)} cells, not one")
    pins = {}
    for node in cells[0].children:
        if node.kind == "pin":
            pins[node.args[0]] = node
        elif node.kind == "bus":
            for pin in node.find("pin"):
                pins[pin.args[0]] = pin
    slew = conditions["input_slew"]
    load = conditions["output_load"]
    arcs = {}
    skipped = {}
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in CHECK_TYPES:
                for table_kind, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for table in timing.find(table_kind):
                        point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
                        key = (name, clock, CHECK_TYPES[kind], edge)
                        if key in arcs:
                            fail(f"the model has a second {' '.join(key)} table")
                        arcs[key] = Table(table, templates).evaluate(point)
            elif kind == "rising_edge" and direction == "output":
                # The writer keeps early times in the groups that carry an sdf_cond and late times in the others.
                early = "sdf_cond" in timing.attributes
                sides = ["output_min"] if early else ["output_max"]
                if not early and not any("sdf_cond" in other.attributes for other in pin.find("timing")
                                         if other.attributes.get("related_pin") == clock):
                    sides.append("output_min")
                for table_kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    capacitance = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0)))
                    point = {"input_net_transition": slew, "related_pin_transition": slew,
                             "total_output_net_capacitance": capacitance + load}
                    for table in timing.find(table_kind):
                        value = Table(table, templates).evaluate(point)
                        for side in sides:
                            derate = conditions["cell_derate_early" if side == "output_min" else "cell_derate_late"]
                            key = (name, clock, side, edge)
                            if key in arcs:
                                fail(f"the model has a second {' '.join(key)} table")
                            arcs[key] = value * derate
            elif kind in CLOCK_PIN_TYPES and pin.attributes.get("clock") == "true":
                skipped[kind] = skipped.get(kind, 0) + 1
            else:
                fail(f"{name}: the model's {kind} arc is not read by this check")
    return pins, arcs, skipped


def main():
    parser = argparse.ArgumentParser(description="compare a timing model's port arcs with flat timing of the netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="table written by scripts/port_timing.tcl")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    args = parser.parse_args()

    conditions, ports, flat = read_flat(args.flat)
    library = parse_liberty(args.liberty)
    pins, model, skipped = model_arcs(library, conditions)
    faults = []

    # ports
    signal_pins = {name for name, pin in pins.items() if pin.kind == "pin"}
    for name in sorted(set(ports) - signal_pins):
        faults.append(f"{name}: a port of the netlist without a pin in the model")
    for name in sorted(signal_pins - set(ports)):
        faults.append(f"{name}: a pin of the model that the netlist does not have")

    # arcs
    worst = {}
    for key in sorted(set(model) | set(flat)):
        label = f"{key[0]} {key[2]} to {key[1]}, {key[3]}" if key[2] in ("setup", "hold") else \
            f"{key[0]} {key[2]} from {key[1]}, {key[3]}"
        if key not in flat:
            faults.append(f"{label}: in the model only ({model[key]:.1f} ps)")
            continue
        if key not in model:
            faults.append(f"{label}: in flat timing only ({flat[key]:.1f} ps)")
            continue
        difference = model[key] - flat[key]
        if abs(difference) > args.tolerance:
            faults.append(f"{label}: model {model[key]:.1f} ps, flat timing {flat[key]:.1f} ps, "
                          f"{difference:+.1f} ps apart")
        if key[2] not in worst or abs(difference) > abs(worst[key[2]][1]):
            worst[key[2]] = (label, difference)

    without = sorted(name for name in ports if not any(key[0] == name for key in set(model) | set(flat)))
    for fault in faults:
        print(f"FAIL {fault}")
    compared = len(set(model) & set(flat))
    print(f"{library.args[0]}: {compared} arcs of {len(ports)} ports compared at {conditions['input_slew']:g} ps "
          f"input slew and {conditions['output_load']:g} fF load, tolerance {args.tolerance:g} ps")
    for kind in ("setup", "hold", "output_max", "output_min"):
        if kind in worst:
            label, difference = worst[kind]
            print(f"  worst {kind} difference {difference:+.2f} ps ({label})")
    print(f"  ports without an arc on either side: {', '.join(without) or 'none'}")
    print(f"  clock pin arcs not compared: {', '.join(f'{kind} {count}' for kind, count in sorted(skipped.items()))}")
    print(f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
