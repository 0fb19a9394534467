#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"}
CLOCK_INPUTS = {"GCLK": "CLK", "Y": "A"}
TOLERANCE = 0.005
CHAINS = 8
UNITS = 1000


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    grid = 0.001
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, grid


class Design:
    def __init__(self, path):
        self.units = 1000
        self.outline = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.inputs = set()
        self.nets = {}
        self.net_layers = set()
        self.supply_layers = set()
        self.parse(open(path).read())

    def parse(self, text):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        area = re.search(r"DIEAREA ([^;]+);", text).group(1)
        points = [float(value) / self.units for value in re.findall(r"-?\d+", area)]
        self.outline = list(zip(points[0::2], points[1::2]))
        if len(self.outline) == 2:
            (x0, y0), (x1, y1) = self.outline
            self.outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        for segment in re.finditer(r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE (\w+) \( [^)]+ \) \(", self.section(text, "SPECIALNETS")):
            if segment.group(2) != "DRCFILL":
                self.supply_layers.add(segment.group(1))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def parse_components(self, text):
        for entry in text.split(";"):
            match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[unescape(name)] = (master, location)

    def parse_pins(self, text):
        for entry in text.split(";"):
            match = re.match(r"\s*- (\S+) \+ NET", entry)
            if not match:
                continue
            if "+ DIRECTION INPUT" in entry:
                self.inputs.add(match.group(1))
            if "+ USE POWER" in entry or "+ USE GROUND" in entry:
                continue
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if not layer or not place:
                self.pins[match.group(1)] = None
                continue
            x, y = (int(value) for value in place.groups())
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            self.pins[match.group(1)] = (layer.group(1), (x + x0) / self.units, (y + y0) / self.units,
                                         (x + x1) / self.units, (y + y1) / self.units)

    def parse_nets(self, text):
        for entry in text.split(";"):
            match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
            if not match:
                continue
            ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
            self.nets[unescape(match.group(1))] = ends
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))

    def box(self, name, sizes):
        master, (x, y, orientation) = self.components[name]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


def unescape(name):
    return name.replace("\\", "")


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside_outline(box, width, height, notch_x, notch_y):
    if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
        return False
    return not overlaps(box, (notch_x, notch_y, width, height))


class Checker:
    def __init__(self, design, settings, sizes, grid):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.grid = grid
        self.failures = []
        xs = sorted({x for x, _ in design.outline})
        ys = sorted({y for _, y in design.outline})
        self.width = xs[-1] - xs[0]
        self.height = ys[-1] - ys[0]
        self.notch_x = xs[1] if len(xs) > 2 else self.width
        self.notch_y = ys[1] if len(ys) > 2 else self.height
        self.macros = {name: value for name, value in design.components.items()
                       if value[0] in settings["macro_masters"].split()}

    def fail(self, text):
        self.failures.append(text)

    def outline(self):
        design = self.design
        if len(design.outline) != 6:
            self.fail(f"outline has {len(design.outline)} corners, an L has 6")
            return
        frozen = tuple(float(self.settings[name]) for name in ("die_width", "die_height", "notch_left", "notch_bottom"))
        have = (self.width, self.height, self.notch_x, self.notch_y)
        if any(abs(a - b) > 1e-6 for a, b in zip(have, frozen)):
            self.fail("die {:.3f} x {:.3f} um with the notch at ({:.3f}, {:.3f}) differs from the frozen outline "
                      "{:.3f} x {:.3f} um with the notch at ({:.3f}, {:.3f})".format(*have, *frozen))
        aspect = float(self.settings["aspect"])
        if abs(self.width / self.height - aspect) > aspect * 0.01:
            self.fail(f"bounding box {self.width:.2f} x {self.height:.2f} um is not {aspect}:1")
        notch = ((self.width - self.notch_x) / self.width, (self.height - self.notch_y) / self.height)
        wanted = (float(self.settings["notch_width"]), float(self.settings["notch_height"]))
        if any(abs(have - want) > 0.01 for have, want in zip(notch, wanted)):
            self.fail(f"notch is {notch[0]:.3f} W x {notch[1]:.3f} H, not {wanted[0]} W x {wanted[1]} H")
        corners = {(self.width, self.notch_y), (self.notch_x, self.notch_y), (self.notch_x, self.height)}
        if not corners <= set(design.outline) or (self.width, self.height) in design.outline:
            self.fail("the notch is not at the top-right corner")

    def area_of(self, design, skip_taps):
        total = 0.0
        for master, _ in design.components.values():
            if skip_taps and master == self.settings["tap_master"]:
                continue
            width, height = self.sizes[master]
            total += width * height
        return total

    def utilization(self, start):
        target = float(self.settings["utilization"])
        core = polygon_area(self.design.outline)
        placed = self.area_of(self.design, False) / core
        print(f"die {self.width:.3f} x {self.height:.3f} um, notch {self.width - self.notch_x:.3f} x "
              f"{self.height - self.notch_y:.3f} um, core {core:.1f} um2, placed utilization {100 * placed:.2f}%")
        if placed < target - TOLERANCE or placed > target + float(self.settings["utilization_growth"]):
            self.fail(f"placed utilization {100 * placed:.1f}% lies outside {100 * target:.0f}% to "
                      f"{100 * (target + float(self.settings['utilization_growth'])):.0f}%")
        if start:
            initial = self.area_of(start, True) / polygon_area(start.outline)
            print(f"synthesized cells and macros fill {100 * initial:.2f}% of the core")
            if abs(initial - target) > TOLERANCE:
                self.fail(f"synthesized cells and macros fill {100 * initial:.2f}% of the core, not {100 * target:.0f}%")

    def macros_legal(self):
        units = self.design.units
        boxes = {}
        for name, (master, location) in self.macros.items():
            if location is None:
                self.fail(f"macro {name} is not placed")
                continue
            box = self.design.box(name, self.sizes)
            boxes[name] = box
            if not inside_outline(box, self.width, self.height, self.notch_x, self.notch_y):
                self.fail(f"macro {name} lies outside the outline")
            step = round(self.grid * units)
            if round(location[0] * units) % step or round(location[1] * units) % step:
                self.fail(f"macro {name} is off the manufacturing grid")
        names = sorted(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                if overlaps(boxes[first], boxes[second]):
                    self.fail(f"macros {first} and {second} overlap")
        return boxes

    def keepouts(self, boxes):
        gap = float(self.settings["row_gap"])
        for x0, y0, x1 in self.design.rows:
            if x1 - x0 < gap - 1e-6:
                self.fail(f"row at ({x0:.2f}, {y0:.2f}) is {x1 - x0:.2f} um wide, under {gap} um")
            row = (x0, y0, x1, y0 + float(self.settings["row_height"]))
            for name, box in boxes.items():
                if overlaps(row, box):
                    self.fail(f"row at ({x0:.2f}, {y0:.2f}) runs under macro {name}")
        channel = float(self.settings["pin_channel"])
        channels = {}
        for name, box in boxes.items():
            orientation = self.macros[name][1][2]
            if orientation in ("N", "FS"):
                channels[name] = (box[0] - channel, box[1], box[0], box[3])
            else:
                channels[name] = (box[2], box[1], box[2] + channel, box[3])
        for name, (master, location) in self.design.components.items():
            if name in self.macros or location is None or master == self.settings["tap_master"]:
                continue
            width, height = self.sizes[master]
            cell = (location[0], location[1], location[0] + width, location[1] + height)
            for macro, box in channels.items():
                if overlaps(cell, box):
                    self.fail(f"cell {name} sits in the pin channel of {macro}")

    def orientation(self, boxes):
        upright = {"N", "FN"}
        for name, (master, location) in self.macros.items():
            if location and location[2] not in upright:
                self.fail(f"macro {name} is turned ({location[2]})")
        samples = [name for name, value in self.macros.items() if value[0] == self.settings["sample_master"]]
        for name in samples:
            box = boxes.get(name)
            if box and (box[2] > self.notch_x + 1e-6 or box[3] < self.notch_y):
                self.fail(f"sample store macro {name} is not in the top-left arm")
        banks = [name for name, value in self.macros.items() if value[0] == self.settings["bank_master"]
                 and not glob_match(name, self.settings["check_pattern"])]
        left, right = [], []
        for name in banks:
            box = boxes.get(name)
            if not box:
                continue
            facing = self.macros[name][1][2]
            if box[2] <= self.notch_x + 1e-6:
                left.append(self.notch_x - box[2])
                if facing != "FN":
                    self.fail(f"bank {name} left of the core does not face it")
            else:
                right.append(box[0] - self.notch_x)
                if facing != "N":
                    self.fail(f"bank {name} right of the core does not face it")
                if box[3] > self.notch_y + 1e-6:
                    self.fail(f"bank {name} is not under the notch")
        if len(left) != 4 or len(right) != 4:
            self.fail(f"banks stand {len(left)} left and {len(right)} right of the core, not 4 and 4")
        elif any(abs(a - b) > 0.1 for a, b in zip(sorted(left), sorted(right))):
            self.fail("the banks left and right of the core are not at equal distances")

    def pin_sides(self):
        for name, pin in self.design.pins.items():
            if pin is None:
                self.fail(f"pin {name} is not placed")
                continue
            layer, x0, y0, x1, y1 = pin
            base = name.split("[")[0]
            if base.startswith("smp_"):
                good = abs(x1 - self.notch_x) < 1e-3 and y0 >= self.notch_y - 1e-6 and y1 <= self.height + 1e-6
                side = "the notch's vertical edge"
            elif base.startswith("dec_") or base.startswith("s_axi_") or base == "irq":
                good = abs(y0) < 1e-3
                side = "the bottom edge"
            elif base.startswith("scan_"):
                good = abs(x0) < 1e-3
                side = "the left edge"
            else:
                continue
            if not good:
                self.fail(f"pin {name} is not on {side}")

    def layers(self):
        top = self.settings["top_signal_layer"]
        top_level = int(top[1:])
        signal = self.settings["signal_layers"].split("-")
        if signal[-1] != top:
            self.fail(f"signal layers {self.settings['signal_layers']} do not end at {top}")
        for layer in self.design.net_layers:
            if int(layer[1:]) > top_level:
                self.fail(f"signal wiring on {layer}, above {top}")
        for name, pin in self.design.pins.items():
            if pin and int(pin[0][1:]) > top_level:
                self.fail(f"pin {name} is on {pin[0]}, above {top}")
        allowed = set(self.settings["supply_layers"].split())
        for layer in sorted(self.design.supply_layers - allowed):
            self.fail(f"supply straps on {layer}, outside {' '.join(sorted(allowed))}")

    def chains(self):
        design = self.design
        pins_of = {}
        for net, ends in design.nets.items():
            for inst, pin in ends:
                pins_of[(inst, pin)] = net
        drivers = {}
        for net, ends in design.nets.items():
            for inst, pin in ends:
                if inst == "PIN" and pin in design.inputs:
                    drivers[net] = ("PIN", pin)
                elif pin in OUTPUT_PINS:
                    drivers[net] = (inst, pin)

        def source(inst, pin):
            seen = 0
            net = pins_of.get((inst, pin))
            while net is not None and seen < 64:
                driver = drivers.get(net)
                if driver is None:
                    return ""
                if driver[0] == "PIN":
                    return driver[1]
                if driver[1] not in CLOCK_INPUTS:
                    return ""
                net = pins_of.get((driver[0], CLOCK_INPUTS[driver[1]]))
                seen += 1
            return ""

        flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
        first_stages = set()
        for port in ("rst_n", "axi_rst_n"):
            net = pins_of.get(("PIN", port))
            while net is not None:
                loads = [end for end in design.nets[net] if end[0] != "PIN"]
                stages = [inst for inst, pin in loads if inst in flops and pin == "D"]
                if stages:
                    first_stages.update(stages)
                    break
                if len(loads) != 1:
                    break
                inst = loads[0][0]
                net = pins_of.get((inst, "Y"))
        expected = int(self.settings["scan_chains"])
        lockup = self.settings["lockup_master"]

        def reach(net, port):
            # the scan inputs and lockup latches that a net feeds, through repair buffers and inverters
            loads, found, nets, visited = [], False, [net], set()
            while nets:
                current = nets.pop()
                if current in visited or current not in design.nets:
                    continue
                visited.add(current)
                for inst, pin in design.nets[current]:
                    master = design.components.get(inst, ("",))[0]
                    if inst == "PIN":
                        found = found or pin == port
                    elif pin == "SI" or (pin == "D" and master == lockup):
                        loads.append((inst, pin))
                    elif pin == "A" and master.startswith(("BUF", "INV")):
                        nets.append(pins_of.get((inst, "Y")))
            return loads, found

        lengths = []
        seen = set()
        for chain in range(expected):
            port = f"scan_out[{chain}]"
            net = pins_of.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            last = None
            last_domain = None
            latched = False
            while net is not None:
                loads, ends = reach(net, port)
                if ends and not loads:
                    break
                if len(loads) != 1:
                    self.fail(f"chain {chain} forks or stops after {length} flops")
                    net = None
                    break
                inst, pin = loads[0]
                if pin == "D":
                    latched = True
                    net = pins_of.get((inst, "Q"))
                    continue
                domain = source(inst, "CLK")
                if last_domain is not None and domain != last_domain and not latched:
                    self.fail(f"chain {chain} passes from {last_domain} to {domain} without a lockup latch")
                if inst in seen:
                    self.fail(f"flop {inst} is in two chains")
                    net = None
                    break
                seen.add(inst)
                last_domain = domain
                latched = False
                length += 1
                last = inst
                net = pins_of.get((inst, "QN"))
            if net is None:
                self.fail(f"chain {chain} does not reach {port}")
            if last in first_stages:
                self.fail(f"chain {chain} ends on the synchronizer stage {last}")
            lengths.append(length)
        missing = flops - seen
        if missing:
            self.fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        if lengths and max(lengths) - min(lengths) > max(2, 0.01 * max(lengths)):
            self.fail(f"chains are not balanced: {min(lengths)} to {max(lengths)} flops")
        return lengths


def glob_match(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def platform_lefs(settings):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*L_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", master + ".lef") for master in settings["macro_masters"].split()]
    return lefs


def check(def_path, settings_path, start_path=None, overrides=None):
    settings = read_settings(settings_path)
    if overrides:
        settings.update(read_settings(overrides))
    sizes, grid = read_lef_sizes(platform_lefs(settings))
    design = Design(def_path)
    start = Design(start_path) if start_path else None
    checker = Checker(design, settings, sizes, grid)
    checker.outline()
    checker.utilization(start)
    boxes = checker.macros_legal()
    checker.keepouts(boxes)
    checker.orientation(boxes)
    checker.pin_sides()
    checker.layers()
    lengths = checker.chains()
    return checker.failures, lengths


def run_cases(folder, settings_path):
    passed = failed = 0
    for path in sorted(glob.glob(os.path.join(folder, "*.def"))):
        name = os.path.basename(path)
        start = path[:-4] + ".start"
        overrides = os.path.join(folder, "settings.tcl")
        failures, _ = check(path, settings_path, start if os.path.exists(start) else None,
                            overrides if os.path.exists(overrides) else None)
        expected = re.search(r"^# expect: (.+)$", open(path[:-4] + ".expect").read(), re.M) \
            if os.path.exists(path[:-4] + ".expect") else None
        if name.startswith("good"):
            ok = not failures
        else:
            ok = bool(failures) and (expected is None or any(expected.group(1) in text for text in failures))
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {failures[0] if failures else 'clean'}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def case_section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def entries(text):
    return [entry.strip() + " ;" for entry in text.split(" ;\n") if entry.strip().startswith("-")]


class Case:
    def __init__(self, source):
        text = open(source).read()
        self.header = re.search(r"^(VERSION.*?)^DIEAREA", text, re.M | re.S).group(1)
        self.die = re.search(r"^DIEAREA .*;$", text, re.M).group(0)
        self.rows = re.findall(r"^ROW .*;$", text, re.M)[::20]
        self.macros = [entry for entry in entries(case_section(text, "COMPONENTS")) if "fakeram" in entry.split()[2]]
        self.pins = [" ".join(entry.split()) for entry in entries(case_section(text, "PINS"))]
        self.cells = []
        self.nets = []
        self.supply = [
            "- VDD ( * VDD ) + USE POWER",
            "  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 100000 270 )",
            "  NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 100000 270 )",
            "  NEW M9 1600 + SHAPE STRIPE ( 3500 0 ) ( 3500 100000 )",
            "  NEW M8 0 + SHAPE STRIPE ( 3500 270 ) via8_9",
            "  NEW M8 1600 + SHAPE DRCFILL ( 3000 270 ) ( 4000 270 ) ;",
        ]
        self.build_chains()

    def add_cell(self, name, master, x, y):
        self.cells.append(f"- {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")

    def build_chains(self):
        # Each chain holds four flops near the left edge, in a band of its own. Chain 0 holds the core reset
        # synchronizer, chain 1 runs on axi_clk with its own, and chain 7 passes from clk to axi_clk.
        clock_nets = {"gated": [("icg", "GCLK")], "clk": [("PIN", "clk"), ("icg", "CLK")], "axi_clk": [("PIN", "axi_clk")]}
        self.add_cell("icg", "ICGx1_ASAP7_75t_L", 2.0, 2.7)
        self.add_cell("lockup", "DLLx1_ASAP7_75t_L", 4.0, 5.4 + 16.2 * 7)
        clock_nets["gated"].append(("lockup", "CLK"))
        self.chains = []
        flop = 0
        for chain in range(CHAINS):
            names = []
            for index in range(4):
                if chain in (0, 1) and index in (1, 2):
                    name = ("core_sync_" if chain == 0 else "axi_sync_") + str(index - 1)
                else:
                    name = f"flop_{flop}"
                    flop += 1
                self.add_cell(name, "SDFHx1_ASAP7_75t_L", 2.0 + 1.0 * index, 5.4 + 16.2 * chain)
                if chain == 1 or (chain == 7 and index >= 2):
                    clock_nets["axi_clk"].append((name, "CLK"))
                elif chain == 0 and index in (1, 2):
                    clock_nets["clk"].append((name, "CLK"))
                else:
                    clock_nets["gated"].append((name, "CLK"))
                names.append(name)
            self.chains.append(names)
        self.nets.append(["gated"] + clock_nets["gated"])
        self.nets.append(["clk"] + clock_nets["clk"])
        self.nets.append(["axi_clk"] + clock_nets["axi_clk"])
        self.nets.append(["rst_n", ("PIN", "rst_n"), ("core_sync_0", "D")])
        self.nets.append(["axi_rst_n", ("PIN", "axi_rst_n"), ("axi_sync_0", "D")])
        for chain, names in enumerate(self.chains):
            self.link(chain, names)

    def link(self, chain, names):
        self.nets.append([f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (names[0], "SI")])
        for first, second in zip(names, names[1:]):
            if chain == 7 and first == names[1]:
                self.nets.append([f"{first}_qn", (first, "QN"), ("lockup", "D")])
                self.nets.append([f"{first}_latched", ("lockup", "Q"), (second, "SI")])
            elif chain == 3 and first == names[0]:
                # a repair buffer between two links
                self.add_cell("scan_buffer", "BUFx2_ASAP7_75t_L", 6.0, 5.4 + 16.2 * chain)
                self.nets.append([f"{first}_qn", (first, "QN"), ("scan_buffer", "A")])
                self.nets.append([f"{first}_buffered", ("scan_buffer", "Y"), (second, "SI")])
            else:
                ends = [(first, "QN"), (second, "SI")]
                if first == "core_sync_0":
                    ends.append(("core_sync_1", "D"))
                if first == "axi_sync_0":
                    ends.append(("axi_sync_1", "D"))
                self.nets.append([f"{first}_qn", *ends])
        self.nets.append([f"scan_out[{chain}]", (names[-1], "QN"), ("PIN", f"scan_out[{chain}]")])

    def net_text(self, net):
        name, *ends = net
        parts = " ".join(f"( {inst} {pin} )" for inst, pin in ends)
        return f"- {name} {parts} + USE SIGNAL ;"

    def write(self, path, edit=None):
        parts = {
            "die": [self.die],
            "rows": list(self.rows),
            "components": self.macros + self.cells,
            "pins": list(self.pins),
            "supply": list(self.supply),
            "nets": [self.net_text(net) for net in self.nets],
        }
        if edit:
            edit(parts)
        lines = ["# generated by scripts/check_floorplan.py --make-cases; do not edit", self.header.rstrip()]
        lines += parts["die"] + parts["rows"]
        lines.append(f"COMPONENTS {len(parts['components'])} ;")
        lines += ["    " + entry for entry in parts["components"]]
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(parts['pins'])} ;")
        lines += ["    " + entry for entry in parts["pins"]]
        lines.append("END PINS")
        lines.append("SPECIALNETS 1 ;")
        lines += ["    " + entry for entry in parts["supply"]]
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(parts['nets'])} ;")
        lines += ["    " + entry for entry in parts["nets"]]
        lines.append("END NETS")
        lines.append("END DESIGN")
        open(path, "w").write("\n".join(lines) + "\n")


def replace(kind, old, new, count=1):
    def edit(parts):
        for index, entry in enumerate(parts[kind]):
            if re.search(old, entry):
                parts[kind][index] = re.sub(old, new, entry, count=count)
                return
        raise SystemExit(f"{old} not found in {kind}")
    return edit


def scale_die(factor_x, factor_y):
    def edit(parts):
        points = re.findall(r"\( (-?\d+) (-?\d+) \)", parts["die"][0])
        scaled = " ".join(f"( {round(int(x) * factor_x)} {round(int(y) * factor_y)} )" for x, y in points)
        parts["die"][0] = f"DIEAREA {scaled} ;"
    return edit


def mirror_notch(parts):
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", parts["die"][0])]
    width = max(x for x, _ in points)
    parts["die"][0] = "DIEAREA " + " ".join(f"( {width - x} {y} )" for x, y in points) + " ;"


def add(kind, entry):
    def edit(parts):
        parts[kind].append(entry)
    return edit


def first_macro(parts, pattern):
    return next(entry for entry in parts["components"] if re.search(pattern, entry))


def move_onto(pattern, target):
    def edit(parts):
        place = re.search(r"\( -?\d+ -?\d+ \)", first_macro(parts, target)).group(0)
        entry = first_macro(parts, pattern)
        parts["components"][parts["components"].index(entry)] = re.sub(r"\( -?\d+ -?\d+ \)", place, entry)
    return edit


def channel_cell(parts):
    entry = first_macro(parts, r"u_bank\\\[4\\\]")
    x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", entry).groups())
    parts["components"].append(f"- intruder BUFx2_ASAP7_75t_L + PLACED ( {x - 5000} {y + 20250} ) N ;")


def drop_net(name):
    def edit(parts):
        parts["nets"] = [entry for entry in parts["nets"] if not entry.startswith(f"- {name} ")]
    return edit


def chain_end_on_sync(parts):
    parts["nets"] = [entry for entry in parts["nets"] if not entry.startswith(("- core_sync_0_qn ", "- scan_out[0] "))]
    parts["nets"].append("- core_sync_0_qn ( core_sync_0 QN ) ( core_sync_1 D ) ( PIN scan_out[0] ) + USE SIGNAL ;")


def long_chain(parts):
    parts["nets"] = [entry for entry in parts["nets"] if not entry.startswith("- scan_out[2] ")]
    last = "flop_7"
    for index in range(4):
        name = f"extra_{index}"
        parts["components"].append(f"- {name} SDFHx1_ASAP7_75t_L + PLACED ( 8000 {37800 + 300 * index} ) N ;")
        parts["nets"].append(f"- {last}_tail ( {last} QN ) ( {name} SI ) + USE SIGNAL ;")
        parts["nets"][0] = parts["nets"][0].replace(" + USE SIGNAL", f" ( {name} CLK ) + USE SIGNAL")
        last = name
    parts["nets"].append(f"- scan_out[2] ( {last} QN ) ( PIN scan_out[2] ) + USE SIGNAL ;")


def skip_lockup(parts):
    parts["nets"] = [entry for entry in parts["nets"] if "lockup D" not in entry and "lockup Q" not in entry]
    parts["nets"].append("- flop_25_qn ( flop_25 QN ) ( flop_26 SI ) + USE SIGNAL ;")


CASES = {
    "good": None,
    "bad_outline_ratio": (scale_die(1.1, 1.0), "is not 1.5:1"),
    "bad_notch_corner": (mirror_notch, "top-right"),
    "bad_outline_moved": (scale_die(1.002, 1.002), "differs from the frozen outline"),
    "bad_utilization": (scale_die(1.25, 1.25), "placed utilization"),
    "bad_macro_turned": (replace("components", r"u_bank\\\[5\\\].*\) N ;$", lambda m: m.group(0)[:-3] + "S ;"), "is turned"),
    "bad_bank_facing": (replace("components", r"(u_bank\\\[0\\\].*\)) FN ;$", r"\1 N ;"), "does not face it"),
    "bad_macro_overlap": (move_onto(r"u_macro\\\[1\\\]\.u_memory", r"u_macro\\\[0\\\]\.u_memory"), "overlap"),
    "bad_narrow_row": (add("rows", "ROW ROW_narrow asap7sc7p5t 0 270 N DO 185 BY 1 STEP 54 0 ;"), "under 14"),
    "bad_row_under_macro": (add("rows", "ROW ROW_under asap7sc7p5t 0 30240 N DO 8000 BY 1 STEP 54 0 ;"), "runs under macro"),
    "bad_pin_channel": (channel_cell, "pin channel"),
    "bad_sample_pin": (replace("pins", r"(- smp_data\[0\] [\s\S]*?\+ (?:FIXED|PLACED) \( )\d+ \d+", r"\g<1>100000 48"),
                       "notch's vertical edge"),
    "bad_scan_pin": (replace("pins", r"(- scan_in\[0\] [\s\S]*?\+ (?:FIXED|PLACED) \( )\d+ \d+", r"\g<1>100000 48"),
                     "left edge"),
    "bad_chain_open": (drop_net("scan_out[7]"), "does not reach scan_out"),
    "bad_chain_length": (long_chain, "not balanced"),
    "bad_chain_synchronizer": (chain_end_on_sync, "synchronizer"),
    "bad_chain_lockup": (skip_lockup, "lockup latch"),
    "bad_signal_layer": (add("nets", "- routed ( flop_0 D ) + USE SIGNAL + ROUTED M8 ( 1000 1000 ) ( 9000 1000 ) ;"), "above M7"),
    "bad_supply_layer": (replace("supply", r"NEW M9 1600", "NEW M5 1600"), "supply straps on M5"),
    "bad_unchained_flop": (add("components", "- loose SDFHx1_ASAP7_75t_L + PLACED ( 9000 9000 ) N ;"), "in no chain"),
}


def make_cases(floorplan, folder, settings_path):
    case = Case(floorplan)
    os.makedirs(folder, exist_ok=True)
    for name, value in CASES.items():
        edit, expect = value if value else (None, None)
        case.write(os.path.join(folder, name + ".def"), edit)
        if expect:
            open(os.path.join(folder, name + ".expect"), "w").write(f"# expect: {expect}\n")

    # The cases hold the macros but only a few cells, so they are held to the utilization of their own content.
    sizes, _ = read_lef_sizes(platform_lefs(read_settings(settings_path)))
    good = Design(os.path.join(folder, "good.def"))
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in good.components.values())
    utilization = area / polygon_area(good.outline)
    open(os.path.join(folder, "settings.tcl"), "w").write(
        "# generated by scripts/check_floorplan.py --make-cases; overrides flow/settings.tcl for these cases\n"
        f"set utilization {utilization:.3f}\n")
    print(f"wrote {len(CASES)} cases, utilization {100 * utilization:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--start", help="DEF of the floorplan, for the utilization of the synthesized netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--cases", help="folder of cases: good*.def must pass and every other DEF must fail")
    parser.add_argument("--make-cases", metavar="FLOORPLAN", help="write the cases from a floorplan DEF of the flow")
    arguments = parser.parse_args()
    if arguments.make_cases:
        make_cases(arguments.make_cases, arguments.cases, arguments.settings)
        return
    if arguments.cases:
        sys.exit(0 if run_cases(arguments.cases, arguments.settings) else 1)
    failures, lengths = check(arguments.def_path, arguments.settings, arguments.start)
    for text in failures:
        print("FAIL", text)
    print(f"chains: {' '.join(str(length) for length in lengths)}")
    print("floorplan check", "failed" if failures else "passed", f"({len(failures)} faults)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
