"""Shapes of a routed level inside a box, read from its DEF with the technology's layers, vias and widths and
the masters' sizes from LEF, and the level's keep-out as its floorplan settings and its DEF give it."""

import re

TOKEN = re.compile(r'"[^"]*"|#.*|[();]|[^\s();]+')
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRE_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class LayoutError(Exception):
    pass


def tokens_of(path):
    with open(path) as handle:
        for line in handle:
            for word in TOKEN.findall(line):
                if word[0] != "#":
                    yield word


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(rect, hole):
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = clip(rect, hole)
    pieces = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def area(rects, within=None):
    """Area of the union of rectangles, optionally inside a box."""
    if within is not None:
        rects = [clip(rect, within) for rect in rects if overlaps(rect, within)]
    rects = [rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def uncovered(rects, cover, within):
    """Area of the rectangles' union inside the box that the cover leaves open."""
    return area(rects, within) - area([clip(a, b) for a in rects for b in cover if overlaps(a, b)], within)


def transform(rect, orient):
    """A rectangle relative to an origin, turned by a DEF orientation about that origin."""
    x0, y0, x1, y1 = rect
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    points = [turn(x0, y0), turn(x1, y1)]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


class Technology:
    """Layers in order, default widths, fixed vias and masters' sizes, all in microns."""

    def __init__(self):
        self.layers = []
        self.index = {}
        self.types = {}
        self.widths = {}
        self.vias = {}
        self.sizes = {}

    def read(self, path):
        words = list(tokens_of(path))
        index = 0
        while index < len(words):
            word = words[index].upper()
            if word in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and index + 1 < len(words):
                name = words[index + 1]
                end = index + 2
                while end + 1 < len(words) and not (words[end].upper() == "END" and words[end + 1] == name):
                    end += 1
                if end + 1 >= len(words):
                    raise LayoutError(f"{path}: {word} {name} has no END")
                body = words[index + 2:end]
                if word == "LAYER":
                    self.layer(name, body)
                elif word == "VIA":
                    self.via(path, name, body)
                elif word == "MACRO":
                    self.macro(name, body)
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                end = index + 1
                while end + 1 < len(words) and not (words[end].upper() in ("END", "ENDEXT")
                                                    and (word == "BEGINEXT" or words[end + 1].upper() == word)):
                    end += 1
                index = end + 2
            else:
                index += 1
        return self

    def layer(self, name, body):
        if name not in self.types:
            self.index[name] = len(self.layers)
            self.layers.append(name)
        for at, word in enumerate(body):
            if word.upper() == "TYPE":
                self.types[name] = body[at + 1].upper()
            if word.upper() == "WIDTH" and at + 2 < len(body) and body[at + 2] == ";" and name not in self.widths:
                self.widths[name] = float(body[at + 1])

    def via(self, path, name, body):
        shapes = []
        layer = None
        for at, word in enumerate(body):
            if word.upper() == "LAYER":
                layer = body[at + 1]
            elif word.upper() == "RECT":
                if body[at + 1].upper() == "MASK":
                    values = body[at + 3:at + 7]
                else:
                    values = body[at + 1:at + 5]
                shapes.append((layer, tuple(float(value) for value in values)))
            elif word.upper() == "POLYGON":
                values = body[at + 1:body.index(";", at)]
                if values[0].upper() == "MASK":
                    values = values[2:]
                xs, ys = [float(value) for value in values[0::2]], [float(value) for value in values[1::2]]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif word.upper() == "VIARULE":
                raise LayoutError(f"{path}: via {name} is generated from a rule, which is not read")
        self.vias[name] = shapes

    def macro(self, name, body):
        for at, word in enumerate(body):
            if word.upper() == "SIZE":
                self.sizes[name] = (float(body[at + 1]), float(body[at + 3]))
                return

    def order(self, layer):
        if layer not in self.index:
            raise LayoutError(f"layer {layer} is not in the technology")
        return self.index[layer]


class Design:
    """What a DEF draws inside one box: component outlines and each layer's shapes, in database units."""

    def __init__(self, tech):
        self.tech = tech
        self.unit = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.blockages = []
        self.cells = []
        self.shapes = []
        self.box = None

    def dbu(self, microns):
        return int(round(microns * self.unit))

    def keep(self, layer, rect, source):
        self.tech.order(layer)
        if self.box is None or overlaps(rect, self.box):
            self.shapes.append((layer, rect, source))

    def read(self, path, box=None):
        """Reads the DEF and keeps the shapes that overlap the box, which may be a function of the units and the
        die area; with None it keeps every shape."""
        self.box = None
        pending = box
        section = None
        closing = False
        statement = []
        for word in tokens_of(path):
            if closing:
                closing = False
                section = None
                continue
            if word == "END" and not statement:
                closing = True
                continue
            statement.append(word)
            if word != ";":
                continue
            if section is not None:
                getattr(self, "read_" + section.lower())(statement)
            else:
                self.header(statement)
                if callable(pending) and self.unit is not None and self.die is not None:
                    self.box = pending(self.unit, self.die)
                    pending = None
                elif pending is not None and not callable(pending):
                    self.box = pending
                if statement[0] in ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "COMPONENTS", "PINS", "SPECIALNETS",
                                    "NETS", "FILLS"):
                    section = statement[0]
            statement = []
        if self.unit is None or self.die is None:
            raise LayoutError(f"{path}: no UNITS or DIEAREA")
        return self

    def header(self, words):
        if words[0] == "UNITS":
            self.unit = int(words[3])
        elif words[0] == "DIEAREA":
            points = numbers_in(words)
            xs, ys = points[0::2], points[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))

    def read_vias(self, words):
        name = words[1]
        shapes = []
        params = {}
        at = 2
        while at < len(words):
            if words[at] == "+":
                key = words[at + 1]
                if key == "RECT":
                    layer = words[at + 2]
                    points = numbers_in(words[at + 3:at + 11])
                    shapes.append((layer, (min(points[0], points[2]), min(points[1], points[3]),
                                           max(points[0], points[2]), max(points[1], points[3]))))
                elif key == "POLYGON":
                    layer = words[at + 2]
                    end = next(index for index in range(at + 3, len(words)) if words[index] in ("+", ";"))
                    points = numbers_in(words[at + 3:end])
                    shapes.append((layer, (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))))
                elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                             "PATTERN"):
                    end = next(index for index in range(at + 2, len(words)) if words[index] in ("+", ";"))
                    params[key] = words[at + 2:end]
                else:
                    raise LayoutError(f"via {name}: + {key} is not read")
            at += 1
        if "VIARULE" in params:
            shapes = generated_via(name, params)
        self.vias[name] = shapes

    def read_nondefaultrules(self, words):
        widths = {}
        for at, word in enumerate(words):
            if word == "LAYER" and words[at + 2] == "WIDTH":
                widths[words[at + 1]] = int(words[at + 3])
        self.rules[words[1]] = widths

    def read_blockages(self, words):
        kind = words[2] if words[1] == "LAYER" else words[1]
        flags = []
        rects = []
        at = 3 if words[1] == "LAYER" else 2
        while at < len(words):
            if words[at] == "+":
                flags.append(words[at + 1])
                at += 2
            elif words[at] == "RECT":
                points = numbers_in(words[at + 1:at + 9])
                rects.append((min(points[0], points[2]), min(points[1], points[3]),
                              max(points[0], points[2]), max(points[1], points[3])))
                at += 9
            elif words[at] == "POLYGON":
                raise LayoutError(f"a {kind} blockage is a polygon, which is not read")
            else:
                at += 1
        for rect in rects:
            self.blockages.append((kind, rect, tuple(flags)))
            if kind != "PLACEMENT":
                self.keep(kind, rect, "blockage")

    def read_components(self, words):
        name, master = words[1], words[2]
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[at + 2]), int(words[at + 3])
                orient = words[at + 5]
                if master not in self.tech.sizes:
                    raise LayoutError(f"component {name}: no LEF gives the size of {master}")
                width, height = (self.dbu(value) for value in self.tech.sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                rect = (x, y, x + width, y + height)
                if self.box is None or overlaps(rect, self.box):
                    self.cells.append((name, master, rect))
                return

    def read_pins(self, words):
        name = words[1]
        ports = [[]]
        at = 2
        while at < len(words):
            if words[at] != "+":
                at += 1
                continue
            key = words[at + 1]
            if key == "PORT":
                ports.append([])
                at += 2
            elif key == "LAYER":
                layer = words[at + 2]
                at += 3
                while words[at] != "(":
                    at += 1
                points = numbers_in(words[at:at + 8])
                ports[-1].append((layer, (min(points[0], points[2]), min(points[1], points[3]),
                                          max(points[0], points[2]), max(points[1], points[3]))))
                at += 8
            elif key == "POLYGON":
                layer = words[at + 2]
                end = next(index for index in range(at + 3, len(words)) if words[index] in ("+", ";"))
                points = numbers_in(words[at + 3:end])
                ports[-1].append((layer, (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))))
                at = end
            elif key == "VIA":
                via = words[at + 2]
                x, y = int(words[at + 4]), int(words[at + 5])
                for layer, rect in self.via_shapes(via):
                    ports[-1].append((layer, shift(rect, x, y)))
                at += 7
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[at + 3]), int(words[at + 4])
                orient = words[at + 6]
                for layer, rect in ports[-1]:
                    self.keep(layer, shift(transform(rect, orient), x, y), f"pin {name}")
                ports[-1] = []
                at += 7
            else:
                at += 2

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech.vias:
            return [(layer, tuple(self.dbu(value) for value in rect)) for layer, rect in self.tech.vias[name]]
        raise LayoutError(f"via {name} is defined neither in the DEF nor in the technology LEF")

    def read_specialnets(self, words):
        self.read_net(words, special=True)

    def read_nets(self, words):
        self.read_net(words, special=False)

    def read_fills(self, words):
        if words[1] == "LAYER":
            layer = words[2]
            for at, word in enumerate(words):
                if word == "RECT":
                    points = numbers_in(words[at + 1:at + 9])
                    self.keep(layer, (min(points[0], points[2]), min(points[1], points[3]),
                                      max(points[0], points[2]), max(points[1], points[3])), "fill")
        elif words[1] == "VIA":
            points = numbers_in(words[3:])
            for x, y in zip(points[0::2], points[1::2]):
                for layer, rect in self.via_shapes(words[2]):
                    self.keep(layer, shift(rect, x, y), "fill")
        else:
            raise LayoutError(f"a fill of kind {words[1]} is not read")

    def read_net(self, words, special):
        name = words[1]
        source = f"{'special ' if special else ''}net {name}"
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = self.rules.get(words[words.index("NONDEFAULTRULE") + 1])
            if rule is None:
                raise LayoutError(f"{source}: its non-default rule is not in the DEF")
        at = 2
        while at < len(words) and words[at] != "+":
            at += 1
        while at < len(words) and words[at] != ";":
            key = words[at + 1]
            if key in WIRE_KINDS or key == "SHIELD":
                at += 3 if key == "SHIELD" else 2
                at = self.read_wire(words, at, special, rule, source)
            elif key == "RECT":
                points = numbers_in(words[at + 3:at + 11])
                self.keep(words[at + 2], (min(points[0], points[2]), min(points[1], points[3]),
                                          max(points[0], points[2]), max(points[1], points[3])), source)
                at += 11
            elif key == "POLYGON":
                end = next(index for index in range(at + 3, len(words)) if words[index] in ("+", ";"))
                points = numbers_in(words[at + 3:end])
                self.keep(words[at + 2], (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])),
                          source)
                at = end
            elif key == "VIA":
                via = words[at + 2]
                end = next(index for index in range(at + 3, len(words)) if words[index] in ("+", ";"))
                orient = words[at + 3] if words[at + 3] in ORIENTS else "N"
                points = numbers_in(words[at + 3:end])
                for x, y in zip(points[0::2], points[1::2]):
                    for layer, rect in self.via_shapes(via):
                        self.keep(layer, shift(transform(rect, orient), x, y), source)
                at = end
            elif key == "SUBNET":
                raise LayoutError(f"{source}: subnets are not read")
            else:
                at += 2
                while at < len(words) and words[at] not in ("+", ";"):
                    at += 1

    def read_wire(self, words, at, special, rule, source):
        """One wiring statement from its first layer to the next clause or the end; returns where that starts."""
        while True:
            layer = words[at]
            at += 1
            if special:
                width = int(words[at])
                at += 1
                while words[at] == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[at + 1] == "STYLE":
                        raise LayoutError(f"{source}: wires of a style are not read")
                    at += 3
            else:
                width = self.width(layer, rule)
                while words[at] in ("TAPER", "TAPERRULE", "STYLE"):
                    if words[at] == "STYLE":
                        raise LayoutError(f"{source}: wires of a style are not read")
                    at += 2 if words[at] == "TAPERRULE" else 1
            point = None
            extension = None
            while words[at] not in ("NEW", "+", ";"):
                word = words[at]
                if word == "(":
                    end = words.index(")", at)
                    values = words[at + 1:end]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    default = 0 if special else width // 2
                    next_extension = int(values[2]) if len(values) > 2 else default
                    if point is not None:
                        self.segment(layer, point, (x, y), extension, next_extension, width, source)
                    point, extension = (x, y), next_extension
                    at = end + 1
                elif word == "MASK":
                    at += 2
                elif word == "RECT":
                    values = numbers_in(words[at + 1:at + 7])
                    self.keep(layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2],
                                      point[1] + values[3]), source)
                    at += 7
                elif word == "VIRTUAL":
                    end = words.index(")", at)
                    values = words[at + 2:end]
                    point = (point[0] if values[0] == "*" else int(values[0]),
                             point[1] if values[1] == "*" else int(values[1]))
                    extension = 0 if special else width // 2
                    at = end + 1
                else:
                    orient = "N"
                    at += 1
                    if words[at] in ORIENTS:
                        orient = words[at]
                        at += 1
                    copies = [(0, 0)]
                    if words[at] == "DO":
                        columns, rows, step_x, step_y = (int(words[at + index]) for index in (1, 3, 5, 6))
                        copies = [(column * step_x, row * step_y) for column in range(columns) for row in range(rows)]
                        at += 7
                    shapes = self.via_shapes(word)
                    for dx, dy in copies:
                        for via_layer, rect in shapes:
                            self.keep(via_layer, shift(transform(rect, orient), point[0] + dx, point[1] + dy), source)
                    metals = [via_layer for via_layer, _ in shapes if self.tech.types.get(via_layer) == "ROUTING"]
                    if layer in metals and len(set(metals)) == 2:
                        layer = next(metal for metal in metals if metal != layer)
                        if not special:
                            width = self.width(layer, rule)
            if words[at] != "NEW":
                return at
            at += 1

    def width(self, layer, rule):
        if rule and layer in rule:
            return rule[layer]
        if layer not in self.tech.widths:
            raise LayoutError(f"layer {layer} has no default width")
        return self.dbu(self.tech.widths[layer])

    def segment(self, layer, start, end, start_extension, end_extension, width, source):
        (x0, y0), (x1, y1) = start, end
        half = width // 2
        if y0 == y1:
            (low, low_ext), (high, high_ext) = sorted([(x0, start_extension), (x1, end_extension)])
            rect = (low - low_ext, y0 - half, high + high_ext, y0 + width - half)
        elif x0 == x1:
            (low, low_ext), (high, high_ext) = sorted([(y0, start_extension), (y1, end_extension)])
            rect = (x0 - half, low - low_ext, x0 + width - half, high + high_ext)
        else:
            raise LayoutError(f"{source}: a diagonal wire on {layer} is not read")
        self.keep(layer, rect, source)


def numbers_in(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


def generated_via(name, params):
    try:
        bottom, cut, top = params["LAYERS"]
        cut_x, cut_y = (int(value) for value in params["CUTSIZE"])
        space_x, space_y = (int(value) for value in params["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in params["ENCLOSURE"])
        rows, columns = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in params.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in params.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        raise LayoutError(f"via {name}: its rule parameters are not read ({error})")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    cuts = (-(width // 2), -(height // 2), width - width // 2, height - height // 2)
    shapes = [(cut, cuts),
              (bottom, (cuts[0] - bottom_x + offsets[0], cuts[1] - bottom_y + offsets[1],
                        cuts[2] + bottom_x + offsets[0], cuts[3] + bottom_y + offsets[1])),
              (top, (cuts[0] - top_x + offsets[2], cuts[1] - top_y + offsets[3],
                     cuts[2] + top_x + offsets[2], cuts[3] + top_y + offsets[3]))]
    return [(layer, shift(rect, origin_x, origin_y)) for layer, rect in shapes]


def setup_value(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+design\(" + re.escape(name) + r"\)\s+(.*?)\s*$", line)
            if match:
                return match.group(1).strip("{}").split()
    raise LayoutError(f"{path}: design({name}) is not set")


def keepout(design, setup):
    """The keep-out box at the die's north-east corner, from the floorplan settings, held to the DEF's blockages."""
    size = design.dbu(float(setup_value(setup, "keepout")[0]))
    layers = setup_value(setup, "keepout_layers")
    x0, y0, x1, y1 = design.die
    box = (x1 - size, y1 - size, x1, y1)
    found = {}
    for kind, rect, flags in design.blockages:
        if rect == box:
            found.setdefault(kind, []).append(flags)
    problems = []
    placement = [flags for flags in found.get("PLACEMENT", []) if not {"SOFT", "PARTIAL"} & set(flags)]
    if not placement:
        problems.append("no hard placement blockage")
    for layer in layers:
        if layer not in found:
            problems.append(f"no routing blockage on {layer}")
    for kind in found:
        if kind != "PLACEMENT" and kind not in layers:
            problems.append(f"a blockage on {kind}, which the settings leave open")
    if problems:
        raise LayoutError(f"keep-out of {size / design.unit:g} um at the north-east corner, "
                          f"{format_box(box, design.unit)}: " + ", ".join(problems) + " on exactly that box in the DEF")
    return box, layers


def open_layers(tech, keepout_layers):
    """Routing layers above every obstructed one may cross the keep-out; every layer below them must be empty."""
    highest = max(tech.order(layer) for layer in keepout_layers)
    crossing = [layer for layer in tech.layers[highest + 1:] if tech.types.get(layer) == "ROUTING"]
    if not crossing:
        raise LayoutError("no routing layer lies above the keep-out's obstructed layers")
    return crossing


def format_box(rect, unit):
    value = lambda number: f"{number / unit:,.3f}".rstrip("0").rstrip(".")
    return f"({value(rect[0])}, {value(rect[1])}) to ({value(rect[2])}, {value(rect[3])})"


def read_layout(def_path, setup, tech_lef, lefs):
    """The keep-out, the layers allowed over it and what the layout draws there; fails on any cell, wire, via or
    pin below those layers inside it."""
    tech = Technology().read(tech_lef)
    for lef in lefs:
        tech.read(lef)
    size = float(setup_value(setup, "keepout")[0])
    corner = lambda unit, die: (die[2] - round(size * unit), die[3] - round(size * unit), die[2], die[3])
    design = Design(tech)
    design.read(def_path, box=corner)
    box, layers = keepout(design, setup)
    crossing = open_layers(tech, layers)
    lowest = min(tech.order(layer) for layer in crossing)
    faults = []
    for name, master, rect in design.cells:
        faults.append(f"cell {name} ({master}) at {format_box(rect, design.unit)}")
    shapes = []
    for layer, rect, source in design.shapes:
        if not overlaps(rect, box):
            continue
        if source == "blockage":
            continue
        if tech.order(layer) < lowest:
            faults.append(f"{layer} shape of {source} at {format_box(rect, design.unit)}")
        elif layer in crossing:
            shapes.append((layer, clip(rect, box), source))
    return {"design": design, "box": box, "keepout_layers": layers, "crossing": crossing, "faults": faults,
            "shapes": shapes}


class Abstract:
    """One macro of a LEF abstract: its size, pin shapes and obstructions, with the line span of its OBS."""

    def __init__(self, path, unit):
        self.path = path
        self.unit = unit
        self.lines = open(path).read().split("\n")
        self.name = None
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = []
        self.obs_lines = None
        self.read()

    def dbu(self, value):
        return int(round(float(value) * self.unit))

    def read(self):
        words = [word for line in self.lines for word in TOKEN.findall(line) if word[0] != "#"]
        start = [at for at, word in enumerate(words) if word == "MACRO"]
        if len(start) != 1:
            raise LayoutError(f"{self.path}: {len(start)} macros, one expected")
        at = start[0]
        self.name = words[at + 1]
        context = []
        layer = None
        at += 2
        while at < len(words):
            word = words[at]
            if word == "END":
                if not context:
                    if words[at + 1] != self.name:
                        raise LayoutError(f"{self.path}: END {words[at + 1]} where END {self.name} was expected")
                    break
                kind = context.pop()
                at += 2 if kind[0] == "PIN" else 1
                layer = None
                continue
            if not context and word == "SIZE":
                self.size = (self.dbu(words[at + 1]), self.dbu(words[at + 3]))
            elif not context and word == "ORIGIN":
                self.origin = (self.dbu(words[at + 1]), self.dbu(words[at + 2]))
            elif not context and word == "PIN":
                context.append(("PIN", words[at + 1]))
                self.pins.setdefault(words[at + 1], [])
                at += 2
                continue
            elif word in ("PORT", "OBS") and (word == "OBS" or context):
                context.append((word, context[-1][1] if context else None))
            elif word == "LAYER" and context and context[-1][0] in ("PORT", "OBS"):
                layer = words[at + 1]
            elif word == "RECT" and context and context[-1][0] in ("PORT", "OBS"):
                values = words[at + 1:at + 7]
                if values[0] == "MASK":
                    values = values[2:]
                if "ITERATE" in words[at:at + 8]:
                    raise LayoutError(f"{self.path}: an iterated rectangle is not read")
                x0, y0, x1, y1 = (self.dbu(value) for value in values[:4])
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if context[-1][0] == "OBS":
                    self.obstructions.append((layer, rect))
                else:
                    self.pins[context[-1][1]].append((layer, rect))
            elif word in ("POLYGON", "VIA") and context and context[-1][0] in ("PORT", "OBS"):
                raise LayoutError(f"{self.path}: a {word} shape in {context[-1][0]} is not read")
            at += 1
        if self.size is None:
            raise LayoutError(f"{self.path}: macro {self.name} has no SIZE")
        spans = []
        for index, line in enumerate(self.lines):
            if line.strip() == "OBS":
                end = next((close for close in range(index + 1, len(self.lines)) if self.lines[close].strip() == "END"),
                           None)
                spans.append((index, end))
        if len(spans) > 1 or (spans and spans[0][1] is None):
            raise LayoutError(f"{self.path}: the obstructions are not one OBS section of their own lines")
        self.obs_lines = spans[0] if spans else None

    def layer_shapes(self, layer, pins=True, obstructions=True):
        shapes = [rect for shape_layer, rect in self.obstructions if shape_layer == layer] if obstructions else []
        if pins:
            shapes += [rect for ports in self.pins.values() for shape_layer, rect in ports if shape_layer == layer]
        return shapes
