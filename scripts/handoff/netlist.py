"""A flat structural Verilog netlist as the router writes it, enough to follow nets between cells."""

import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\d+:\d+\])|([(){},.;=])")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
DIRECTIONS = {"input", "output", "inout"}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, width, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "constant", constant
        elif width is not None:
            yield "width", width
        else:
            yield "mark", mark


def bits(name, width):
    if width is None:
        return [name]
    high, low = (int(value) for value in width[1:-1].split(":"))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.assigns = []

    def port_bits(self, name):
        return bits(name, self.widths.get(name))


def read(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    at = 0

    def expect(kind, value=None):
        nonlocal at
        found = stream[at]
        if found[0] != kind or (value is not None and found[1] != value):
            raise ValueError(f"{path}: expected {value or kind}, found {found[1]} (token {at})")
        at += 1
        return found[1]

    while at < len(stream):
        kind, value = stream[at]
        if value != "module":
            at += 1
            continue
        at += 1
        module = Module(expect("name"))
        modules[module.name] = module
        while stream[at][1] != ";":
            at += 1
        at += 1
        while stream[at][1] != "endmodule":
            word = stream[at][1]
            if word in DIRECTIONS or word in ("wire", "supply0", "supply1", "tri"):
                at += 1
                width = None
                if stream[at][0] == "width":
                    width = stream[at][1]
                    at += 1
                while stream[at][1] != ";":
                    if stream[at][0] == "name":
                        if word in DIRECTIONS:
                            module.ports[stream[at][1]] = word
                            module.widths[stream[at][1]] = width
                    at += 1
                at += 1
                continue
            if word == "assign":
                at += 1
                target = expect("name")
                expect("mark", "=") if stream[at][1] == "=" else None
                source = stream[at][1]
                at += 1
                expect("mark", ";")
                module.assigns.append((target, source))
                continue
            cell = expect("name")
            name = expect("name")
            expect("mark", "(")
            connections = {}
            while stream[at][1] != ")":
                expect("mark", ".")
                pin = expect("name")
                expect("mark", "(")
                nets = []
                if stream[at][1] == "{":
                    at += 1
                    while stream[at][1] != "}":
                        if stream[at][0] in ("name", "constant"):
                            nets.append(stream[at][1])
                        at += 1
                    at += 1
                elif stream[at][1] != ")":
                    nets.append(stream[at][1])
                    at += 1
                expect("mark", ")")
                if stream[at][1] == ",":
                    at += 1
                connections[pin] = nets
            expect("mark", ")")
            expect("mark", ";")
            module.cells[name] = cell
            module.pins[name] = connections
        at += 1
    return modules


class Connectivity:
    """Drivers and loads of every net of one module; bus pins of other modules are split into bits."""

    def __init__(self, module, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.driver = {}
        self.loads = {}
        self.at = {}
        for name, connections in module.pins.items():
            cell = module.cells[name]
            for pin, nets in connections.items():
                pin_bits = self.pin_bits(cell, pin, len(nets))
                for pin_bit, net in zip(pin_bits, nets):
                    self.at[(name, pin_bit)] = net
                    if self.is_output(cell, pin):
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for target, source in module.assigns:
            self.driver[target] = ("=", source)
        for port, direction in module.ports.items():
            for port_bit in module.port_bits(port):
                if direction == "input":
                    self.driver[port_bit] = ("port", port_bit)

    def pin_bits(self, cell, pin, count):
        block = self.blocks.get(cell)
        if block is not None and pin in block.ports:
            found = block.port_bits(pin)
            if len(found) != count:
                raise ValueError(f"{cell}.{pin}: {count} nets for {len(found)} bits")
            return found
        if count == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def is_output(self, cell, pin):
        block = self.blocks.get(cell)
        if block is not None:
            return block.ports.get(pin) == "output"
        return pin in OUTPUT_PINS or pin.startswith("A_DOUT")

    def net(self, instance, pin):
        if (instance, pin) not in self.at:
            raise KeyError(f"{instance} has no connection on {pin}")
        return self.at[(instance, pin)]
