import gzip
import os
import re

OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
REGISTER = re.compile(r"^(SDF[HL]|DFF[HL]Q|ASYNC_DFF[HL]|DHLx|DLLx)")
LATCH = re.compile(r"^(DHLx|DLLx)")
PASS_THROUGH = re.compile(r"^(BUFx|HB\dx|INVx|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
SPARE = re.compile(r"^spare_")


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        if not os.path.exists(path):
            raise NetlistError(f"no netlist {path}")
        self.path = path
        self.ports = {}
        self.header = []
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        self.parse(TOKEN.findall(text))
        self.connect()

    def parse(self, tokens):
        modules = tokens.count("module")
        if modules != 1:
            raise NetlistError(f"{self.path} holds {modules} modules, a flat netlist has one")
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)
        if not self.instances:
            raise NetlistError(f"{self.path} has no cell instances")

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            self.header = [plain(word) for word in words[2:] if word not in ("(", ")", ",")]
        elif head in ("input", "output", "inout"):
            self.declare(head, words[1:])
        elif head == "assign":
            if "=" not in words:
                raise NetlistError(f"cannot read 'assign {' '.join(words[1:])}'")
            split = words.index("=")
            target = self.bit(words[1:split])
            source = self.bit(words[split + 1:])
            self.aliases[target] = source
        elif head not in KEYWORDS:
            self.instance(words)

    def declare(self, direction, words):
        width = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            width = range(min(high, low), max(high, low) + 1)
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = plain(word)
            if width is None:
                self.ports[name] = direction
            else:
                for index in width:
                    self.ports[f"{name}[{index}]"] = direction

    @staticmethod
    def bit(words):
        if not words:
            raise NetlistError("empty connection")
        if re.match(r"\d+'", words[0]) or words[0].isdigit():
            return None
        name = plain(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{name}[{words[2]}]"
        if len(words) != 1:
            raise NetlistError(f"cannot read the connection '{' '.join(words)}'")
        return name

    def instance(self, words):
        if len(words) < 3 or words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"cannot read the statement '{' '.join(words[:6])} ...'")
        try:
            self.instances[plain(words[1])] = (words[0], self.connections(plain(words[1]), words[3:-1]))
        except IndexError:
            raise NetlistError(f"cannot read the connections of {plain(words[1])}")

    def connections(self, name, body):
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"instance {name} has a connection by order, which is not read")
            pin = body[index + 1]
            depth, end = 0, index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = body[index + 3:end]
            if expression and expression[0] == "{":
                parts, current = [], []
                for word in expression[1:-1]:
                    if word == ",":
                        parts.append(current)
                        current = []
                    else:
                        current.append(word)
                parts.append(current)
                width = len(parts)
                for offset, part in enumerate(parts):
                    pins[f"{pin}[{width - 1 - offset}]"] = self.bit(part)
            elif expression:
                pins[pin] = self.bit(expression)
            index = end + 1
        return pins

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if net is None or seen > 64:
                return None
        return net

    def connect(self):
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if net is None:
                continue
            if direction == "input":
                self.drivers[net] = ("PORT", port)
            else:
                self.loads.setdefault(net, []).append(("PORT", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if net is None:
                    continue
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    if net in self.drivers and self.drivers[net] != (name, pin):
                        raise NetlistError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def registers(self):
        return sorted(name for name, (master, _) in self.instances.items() if REGISTER.match(master))


def spare_flops(netlist, names):
    """Flops of the spare groups. A spare whose output loads a net has been put to use by a metal change and
    counts as logic again."""
    spares = []
    for name in names:
        pins = netlist.instances[name][1]
        if SPARE.match(name) and not any(netlist.loads.get(net) for pin, net in pins.items() if pin in OUTPUT_PINS):
            spares.append(name)
    return spares


def rtl_name(instance):
    return instance.split("$", 1)[0]


def unit_of(instance):
    parts = rtl_name(instance).split(".")
    if len(parts) == 1:
        return "top", ""
    part = re.sub(r"\[\d+\]", "[*]", parts[1]) if len(parts) > 2 else ""
    return parts[0], part


def read_groups(path):
    """Rows of a table of name patterns and reasons, with a header line. A * stands for any part of one level."""
    if not os.path.exists(path):
        raise NetlistError(f"no table {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pattern", "reason"]:
            raise NetlistError(f"{path} does not begin with the header line 'pattern<TAB>reason'")
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
                raise NetlistError(f"{path} line {number} is not a pattern and a reason")
            if any(row[0] == fields[0] for row in rows):
                raise NetlistError(f"{path} line {number} repeats the pattern {fields[0]}")
            pattern = re.compile("".join("[^.]*" if char == "*" else re.escape(char) for char in fields[0]) + "$")
            rows.append((fields[0], pattern, fields[1]))
    return rows


def sort_into_groups(names, rows):
    """Each name goes to the first row whose pattern it matches; names that match none are returned apart."""
    members = {row[0]: [] for row in rows}
    unlisted = []
    for name in names:
        for text, pattern, _ in rows:
            if pattern.match(rtl_name(name)):
                members[text].append(name)
                break
        else:
            unlisted.append(name)
    return members, unlisted
