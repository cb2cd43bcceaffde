#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION_TOLERANCE = 0.02
CHAIN_SPREAD = 0.02
MAX_CHANNEL = 40.0
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
BAND_MIN = 290.0
KEEPOUT = 250.0
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FACING_DEPTH = 20.0
TAPS = 5
# A north pin's nearest row lies 42 um below it, past the supply bars, and a scan output's buffer, gate,
# tail register, lockup latch and tie fill 34 um of a row at the west edge; 80 um holds either with room
# for legal placement. The partition's north pins lie 8 um above its first row and are held to the same.
PIN_REACH = 80.0
DIODE = re.compile(r"sg13g2_antennanp$")
CLOCK_PINS = ("CLK", "clk", "A_CLK", "B_CLK", "GATE", "GATE_N")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_\d+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
LEVEL_TOP_LAYER = {"xcm_part": "Metal5", "xcm_top": "TopMetal1"}
LEVEL_CHAINS = {"xcm_part": 6, "xcm_top": 24}
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


class Failure(Exception):
    pass


# definitions read from LEF: sizes, classes and pin edges of memories
def read_lef(path, macros):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "block": False, "pins": [], "pin_rects": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "RECT" and pin:
                macros[name]["pins"].append([float(value) for value in words[1:5]])
                macros[name]["pin_rects"].setdefault(pin, []).append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def lef_paths(build):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    paths += [os.path.join(sram, name) for name in sorted(os.listdir(sram))]
    paths.append(os.path.join(build, "xcm_part", "views", "xcm_part.lef"))
    return paths


def manufacturing_grid():
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    with open(path) as lef:
        match = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", lef.read(), re.M)
    if match is None:
        raise Failure(f"{path} gives no MANUFACTURINGGRID")
    return float(match.group(1))


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    return re.findall(r'\(|\)|;|[^\s();]+', text)


# the parts of a DEF that the checks read
def read_def(path):
    words = tokens(path)
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "blockages": [], "special": [], "vias": {}}
    units = 1000.0
    i = 0

    def skip_statement(j):
        while words[j] != ";":
            j += 1
        return j + 1

    while i < len(words):
        word = words[i]
        if word == "UNITS":
            units = float(words[i + 3])
            i = skip_statement(i)
        elif word == "DIEAREA":
            numbers = [float(w) for w in words[i + 1:i + 9] if w not in "()"]
            design["die"] = [value / units for value in numbers[:4]]
            i = skip_statement(i)
        elif word == "ROW":
            x, y, count, step = float(words[i + 3]), float(words[i + 4]), int(words[i + 7]), float(words[i + 11])
            design["rows"].append([x / units, y / units, (x + count * step) / units])
            i = skip_statement(i)
        elif word == "VIAS" and words[i + 1] != ";" and words[i - 1] != "END":
            i = read_vias(words, i + 3, design["vias"])
        elif word == "COMPONENTS" and words[i - 1] != "END":
            i = read_components(words, i + 3, design["components"], units)
        elif word == "PINS" and words[i - 1] != "END":
            i = read_pins(words, i + 3, design["pins"], units)
        elif word == "BLOCKAGES" and words[i - 1] != "END":
            i = read_blockages(words, i + 3, design["blockages"], units)
        elif word == "SPECIALNETS" and words[i - 1] != "END":
            i = read_special(words, i + 3, design["special"], units)
        elif word == "NETS" and words[i - 1] != "END":
            i = read_nets(words, i + 3, design["nets"])
        else:
            i += 1
    if "die" not in design:
        raise Failure(f"{path} has no DIEAREA")
    return design


def read_vias(words, i, vias):
    name = None
    while not (words[i] == "END" and words[i + 1] == "VIAS"):
        if words[i] == "-":
            name = words[i + 1]
            vias[name] = set()
            i += 2
        elif words[i] in ("LAYERS", "RECT") and name:
            if words[i] == "LAYERS":
                vias[name].update(words[i + 1:i + 4])
            else:
                vias[name].add(words[i + 1])
            i += 1
        else:
            i += 1
    return i + 2


def read_components(words, i, components, units):
    while not (words[i] == "END" and words[i + 1] == "COMPONENTS"):
        if words[i] == "-":
            name, master = words[i + 1], words[i + 2]
            j = i + 3
            place = None
            while words[j] != ";":
                if words[j] in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[j + 2]) / units, float(words[j + 3]) / units, words[j + 5])
                j += 1
            components[name] = {"master": master, "place": place}
            i = j + 1
        else:
            i += 1
    return i + 2


def read_pins(words, i, pins, units):
    while not (words[i] == "END" and words[i + 1] == "PINS"):
        if words[i] == "-":
            name = words[i + 1]
            pin = {"layer": None, "rect": None, "place": None, "use": None, "net": None, "ports": []}
            j = i + 2
            while words[j] != ";":
                if words[j] == "NET":
                    pin["net"] = words[j + 1]
                elif words[j] == "USE":
                    pin["use"] = words[j + 1]
                elif words[j] == "LAYER":
                    layer = words[j + 1]
                    rect = [float(words[j + k]) / units for k in (3, 4, 7, 8)]
                    pin["ports"].append({"layer": layer, "rect": rect, "place": None})
                elif words[j] in ("PLACED", "FIXED", "FIRM") and pin["ports"]:
                    pin["ports"][-1]["place"] = (float(words[j + 2]) / units, float(words[j + 3]) / units)
                j += 1
            if pin["ports"]:
                pin["layer"] = pin["ports"][0]["layer"]
                pin["rect"] = pin["ports"][0]["rect"]
                pin["place"] = pin["ports"][0]["place"]
            pins[name] = pin
            i = j + 1
        else:
            i += 1
    return i + 2


def read_blockages(words, i, blockages, units):
    while not (words[i] == "END" and words[i + 1] == "BLOCKAGES"):
        if words[i] == "-":
            kind = words[i + 1]
            layer = words[i + 2] if kind == "LAYER" else None
            j = i + 2
            while words[j] != ";":
                if words[j] == "RECT":
                    rect = [float(words[j + k]) / units for k in (2, 3, 6, 7)]
                    blockages.append({"kind": kind, "layer": layer, "rect": rect})
                j += 1
            i = j + 1
        else:
            i += 1
    return i + 2


def read_special(words, i, shapes, units):
    layer = None
    width = 0.0
    while not (words[i] == "END" and words[i + 1] == "SPECIALNETS"):
        if words[i] == "RECT" and words[i + 2] == "(":
            x0, y0, x1, y1 = (float(words[i + k]) / units for k in (3, 4, 7, 8))
            shapes.append({"layer": words[i + 1], "rect": [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]})
            i += 10
        elif words[i] in ("ROUTED", "NEW", "FIXED", "COVER") and words[i + 1] != "+":
            layer = words[i + 1]
            try:
                width = float(words[i + 2]) / units
            except ValueError:
                width = 0.0
            i += 3
        elif words[i] == "(" and layer:
            points = []
            while words[i] == "(":
                x, y = words[i + 1], words[i + 2]
                previous = points[-1] if points else (0.0, 0.0)
                points.append((previous[0] if x == "*" else float(x) / units,
                               previous[1] if y == "*" else float(y) / units))
                i += 4 if words[i + 3] == ")" else 5
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[-1]
                half = width / 2.0
                shapes.append({"layer": layer, "rect": [min(x0, x1) - half, min(y0, y1) - half,
                                                        max(x0, x1) + half, max(y0, y1) + half]})
            elif len(points) == 1 and words[i] not in (";", "NEW", "+"):
                shapes.append({"via": words[i], "rect": [points[0][0], points[0][1], points[0][0], points[0][1]]})
                i += 1
        elif words[i] == ";":
            layer = None
            i += 1
        else:
            i += 1
    return i + 2


def read_nets(words, i, nets):
    while not (words[i] == "END" and words[i + 1] == "NETS"):
        if words[i] == "-":
            name = words[i + 1]
            members = []
            j = i + 2
            while words[j] != ";":
                if words[j] == "(":
                    members.append((words[j + 1], words[j + 2]))
                    j += 4
                elif words[j] == "+":
                    break
                else:
                    j += 1
            while words[j] != ";":
                j += 1
            nets[name] = members
            i = j + 1
        else:
            i += 1
    return i + 2


# single-line and braced settings of the flow's setup files
def read_setup(level):
    path = os.path.join(ROOT, "flow", level, "setup.tcl")
    with open(path) as stream:
        text = stream.read()
    settings = {}
    for match in re.finditer(r'^set design\((\w+)\) ', text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end].split()
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].strip()
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 \
        and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def outline(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


# the edge that a memory's signal pins face once it is turned
def pin_side(macro, orient):
    width, height = macro["size"]
    edges = {"S": 0, "N": 0, "W": 0, "E": 0}
    for x0, y0, x1, y1 in macro["pins"]:
        distance = {"S": y0, "N": height - y1, "W": x0, "E": width - x1}
        edges[min(distance, key=distance.get)] += 1
    side = max(edges, key=edges.get)
    turn = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 0, "FS": 2, "FW": 1, "FE": 3}[orient]
    mirrored = orient.startswith("F")
    if mirrored and side in ("W", "E"):
        side = {"W": "E", "E": "W"}[side]
    order = ["N", "W", "S", "E"]
    return order[(order.index(side) + turn) % 4]


def facing_strip(box, side):
    x0, y0, x1, y1 = box
    return {"N": [x0, y1, x1, y1 + FACING_DEPTH], "S": [x0, y0 - FACING_DEPTH, x1, y0],
            "E": [x1, y0, x1 + FACING_DEPTH, y1], "W": [x0 - FACING_DEPTH, y0, x0, y1]}[side]


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise Failure("no rows")
    return [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + 3.78]


def check_utilization(design, macros, settings, report):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    blocks = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            raise Failure(f"no LEF for {component['master']}")
        width, height = macro["size"]
        if macro["block"]:
            blocks += width * height
        elif not re.search(r"_(fill|decap)_", component["master"]):
            cells += width * height
    utilization = cells / (core_area - blocks)
    target = float(settings["utilization"])
    report(abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"utilization {utilization:.3f} over the core less its macros, target {target} +- {UTILIZATION_TOLERANCE}")


def check_memories(design, macros, report):
    core = core_box(design)
    blocks = {name: outline(c, macros) for name, c in design["components"].items()
              if macros[c["master"]]["block"]}
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if not macro["block"] or not macro["pins"]:
            continue
        side = pin_side(macro, component["place"][2])
        strip = facing_strip(blocks[name], side)
        free = covers(core, strip) and not any(overlaps(strip, other) for key, other in blocks.items() if key != name)
        report(free, f"{name} faces its pins {side} toward the logic")


def pin_center(pin):
    (x, y), rect = pin["place"], pin["rect"]
    return (x + (rect[0] + rect[2]) / 2.0, y + (rect[1] + rect[3]) / 2.0)


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def edge_of(design, pin):
    x, y = pin_center(pin)
    x0, y0, x1, y1 = design["die"]
    distances = {"north": y1 - y, "south": y - y0, "east": x1 - x, "west": x - x0}
    return min(distances, key=distances.get)


def check_partition_pins(design, report):
    x0, _, x1, _ = design["die"]
    limit = x0 + (x1 - x0) * 2.0 / 3.0
    pins = signal_pins(design)
    wrong = [name for name, pin in pins.items()
             if pin["place"] is None or edge_of(design, pin) != "north" or pin_center(pin)[0] > limit]
    report(pins and not wrong, f"{len(pins)} pins on the western two thirds of the north edge"
           + (f"; not there: {wrong[:5]}" if wrong else ""))
    supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    layers = {port["layer"] for pin in supplies for port in pin["ports"]}
    report(layers == {"TopMetal1"}, f"supply pins on {sorted(layers)}")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_top_pins(design, settings, report):
    x0, y0, x1, y1 = design["die"]
    pins = signal_pins(design)
    placed = {name: pin for name, pin in pins.items() if pin["place"] is not None}
    report(len(placed) == len(pins) and pins, f"{len(placed)} of {len(pins)} pins placed")
    north_groups = []
    for name in settings["north_order"]:
        group = re.match(r"(port\d)_", name)
        key = group.group(1) if group else "clock"
        if key not in north_groups:
            north_groups.append(key)
    by_group = {}
    for name, pin in placed.items():
        base = base_name(name)
        group = re.match(r"(port\d)_", base)
        if group or base in ("clk", "rst_n"):
            key = group.group(1) if group else "clock"
            by_group.setdefault(key, []).append(pin)
            report(edge_of(design, pin) == "north" and pin_center(pin)[0] < x1 - KEEPOUT,
                   f"{name} on the north edge west of the keep-out", quiet=True)
        elif base.startswith("exp_") or base == "tick":
            report(edge_of(design, pin) == "east" and pin_center(pin)[1] < y1 - KEEPOUT,
                   f"{name} on the east edge below the keep-out", quiet=True)
        elif re.match(r"(ring_|scan_)", base) or base in ("tck", "trst_n", "tms", "tdi", "tdo", "test_mode"):
            report(edge_of(design, pin) == "west", f"{name} on the west edge", quiet=True)
        else:
            report(False, f"{name} has no side in the targets")
    spans = [(min(pin_center(p)[0] for p in by_group[key]), max(pin_center(p)[0] for p in by_group[key]))
             for key in ["port0", "port1", "clock", "port2", "port3"] if key in by_group]
    ordered = len(spans) == 5 and all(spans[k][1] < spans[k + 1][0] for k in range(4))
    report(ordered and north_groups == ["port0", "port1", "clock", "port2", "port3"],
           "north pins in port order with clk and rst_n between port 1 and port 2")


def check_keepout(design, macros, report):
    x0, y0, x1, y1 = design["die"]
    box = [x1 - KEEPOUT, y1 - KEEPOUT, x1, y1]
    inside = [name for name, c in design["components"].items() if c["place"] and overlaps(outline(c, macros), box)]
    report(not inside, "no cell inside the keep-out" + (f": {inside[:5]}" if inside else ""))
    placement = any(b["kind"] == "PLACEMENT" and covers(b["rect"], box) for b in design["blockages"])
    report(placement, "placement blockage over the keep-out")
    for layer in KEEPOUT_LAYERS:
        blocked = any(b["kind"] == "LAYER" and b["layer"] == layer and covers(b["rect"], box)
                      for b in design["blockages"])
        report(blocked, f"{layer} obstruction over the keep-out")
    crossing = []
    blocked_layers = set(KEEPOUT_LAYERS + ["unknown"])
    for shape in design["special"]:
        if "layer" in shape:
            layers = {shape["layer"]}
            hit = overlaps(shape["rect"], box)
        else:
            layers = design["vias"].get(shape["via"], {"unknown"})
            x, y = shape["rect"][:2]
            hit = box[0] < x < box[2] and box[1] < y < box[3]
        if hit and layers & blocked_layers:
            crossing.append(sorted(layers))
    report(not crossing, "only TopMetal2 supply wiring crosses the keep-out"
           + (f": {crossing[:3]}" if crossing else ""))


def check_partitions(design, macros, report):
    x0, y0, x1, y1 = design["die"]
    boxes = []
    for name in PARTITIONS:
        component = design["components"].get(name)
        if component is None or component["place"] is None:
            report(False, f"partition {name} placed")
            return
        boxes.append(outline(component, macros))
    row = all(abs(b[1] - boxes[0][1]) < 1e-6 for b in boxes)
    ordered = all(boxes[k][2] <= boxes[k + 1][0] for k in range(3))
    channels = [boxes[k + 1][0] - boxes[k][2] for k in range(3)]
    report(row and ordered and max(channels) <= MAX_CHANNEL,
           f"partitions west to east in a row, channels {[round(c, 2) for c in channels]} um")
    report(boxes[0][1] - y0 < y1 - boxes[0][3], "partitions along the south edge")
    band = y1 - max(b[3] for b in boxes)
    report(band >= BAND_MIN, f"top band {band:.1f} um tall")
    aspect = (x1 - x0) / (y1 - y0)
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.4f}")


def check_taps(design, report):
    x0, y0, x1, y1 = design["die"]
    for net in ("VDD", "VSS"):
        ports = [port for name, pin in design["pins"].items() if pin["net"] == net for port in pin["ports"]
                 if port["layer"] == "TopMetal2" and port["place"] is not None]
        south = [p for p in ports if p["place"][1] < (y0 + y1) / 2]
        north = [p for p in ports if p["place"][1] >= (y0 + y1) / 2]
        report(len(south) == TAPS and len(north) == TAPS,
               f"{net}: {len(north)} TopMetal2 taps at the north edge, {len(south)} at the south")


# special wires as (net, layer, rectangle in um), and vias as (net, ("via", name), their point twice);
# a special wire ends at its end points
def special_wires(path):
    words = tokens(path)
    units = next((float(words[i + 3]) for i in range(len(words)) if words[i] == "UNITS"), 1000.0)
    wires = []
    for parts in statements(section(words, "SPECIALNETS")):
        if len(parts) < 2 or parts[0] != "-":
            continue
        net = parts[1]
        layer = None
        width = 0.0
        i = 2
        while i < len(parts):
            word = parts[i]
            if word == "RECT" and i + 8 < len(parts) and parts[i + 2] == "(":
                x0, y0, x1, y1 = (float(parts[i + k]) / units for k in (3, 4, 7, 8))
                wires.append((net, parts[i + 1], [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]))
                i += 10
            elif word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 2 < len(parts) and parts[i + 1] not in ("+", "("):
                layer = parts[i + 1]
                width = float(parts[i + 2]) / units
                i += 3
            elif word == "(" and layer is not None:
                points = []
                while i < len(parts) and parts[i] == "(":
                    x, y = parts[i + 1], parts[i + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x) / units,
                                   last[1] if y == "*" else float(y) / units))
                    i += 4 if parts[i + 3] == ")" else 5
                if i < len(parts) and parts[i] not in ("NEW", "+"):
                    wires.append((net, ("via", parts[i]), [points[-1][0], points[-1][1]] * 2))
                    i += 1
                half = width / 2.0
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    if ay == by:
                        rect = [min(ax, bx), ay - half, max(ax, bx), ay + half]
                    elif ax == bx:
                        rect = [ax - half, min(ay, by), ax + half, max(ay, by)]
                    else:
                        rect = [min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half]
                    wires.append((net, layer, rect))
            else:
                i += 1
    return wires


def pin_rects(pin):
    return [(port["layer"], [port["place"][0] + port["rect"][0], port["place"][1] + port["rect"][1],
                             port["place"][0] + port["rect"][2], port["place"][1] + port["rect"][3]])
            for port in pin["ports"] if port["place"] is not None]


# every supply tap touches the die edge, and no shape of another net on its layer lies between it and the
# edge, where the chip's wire comes in; a via counts by its centre
def check_tap_edges(design, wires, report):
    x0, y0, x1, y1 = design["die"]
    shapes = list(wires)
    for pin in design["pins"].values():
        shapes += [(pin["net"], layer, rect) for layer, rect in pin_rects(pin)]
    for net in ("VDD", "VSS"):
        taps = [(layer, rect) for pin in design["pins"].values() if pin["net"] == net
                and pin["use"] in ("POWER", "GROUND") for layer, rect in pin_rects(pin)]
        inside = []
        cut = []
        for layer, rect in taps:
            centre = (round((rect[0] + rect[2]) / 2, 3), round((rect[1] + rect[3]) / 2, 3))
            gaps = {"south": rect[1] - y0, "north": y1 - rect[3], "west": rect[0] - x0, "east": x1 - rect[2]}
            edge = min(gaps, key=gaps.get)
            if abs(gaps[edge]) > 1e-6 or min(gaps.values()) < -1e-6:
                inside.append((centre, round(gaps[edge], 3)))
            way = {"south": [rect[0], y0, rect[2], rect[3]], "north": [rect[0], rect[1], rect[2], y1],
                   "west": [x0, rect[1], rect[2], rect[3]], "east": [rect[0], rect[1], x1, rect[3]]}[edge]
            for other, other_layer, shape in shapes:
                if other == net:
                    continue
                if isinstance(other_layer, tuple):
                    hit = layer in design["vias"].get(other_layer[1], {layer}) \
                        and way[0] < shape[0] < way[2] and way[1] < shape[1] < way[3]
                else:
                    hit = other_layer == layer and overlaps(shape, way)
                if hit:
                    cut.append((centre, other, [round(value, 3) for value in shape]))
                    break
        report(taps and not inside, f"{net}: {len(taps) - len(inside)} of {len(taps)} tap pins touch the die edge"
               + (f"; inside it by: {inside[:3]}" if inside else ""))
        report(taps and not cut, f"{net}: {len(taps) - len(cut)} of {len(taps)} tap pins clear of other nets out to "
               "the die edge" + (f"; cut off from it by: {cut[:3]}" if cut else ""))


# DEF orientations as the signs and swap that they apply to a pin's own coordinates
ORIENT = {"N": (1, 1, False), "S": (-1, -1, False), "FN": (-1, 1, False), "FS": (1, -1, False),
          "W": (-1, 1, True), "E": (1, -1, True), "FW": (1, 1, True), "FE": (-1, -1, True)}


def section(words, name):
    start = next((i for i in range(len(words) - 1) if words[i] == name and words[i - 1] != "END"), None)
    if start is None:
        return []
    end = next((i for i in range(start, len(words) - 1) if words[i] == "END" and words[i + 1] == name), None)
    if end is None:
        raise Failure(f"the DEF's {name} section has no end")
    return words[start + 3:end]


def statements(words):
    parts = []
    for word in words:
        if word == ";":
            yield parts
            parts = []
        else:
            parts.append(word)
    if parts:
        yield parts


def via_edges(words):
    """Each via's shape edges against its origin, doubled so that the halves of odd sizes stay whole."""
    vias = {}
    for parts in statements(words):
        if len(parts) < 2 or parts[0] != "-":
            continue
        name = parts[1]
        edges = []
        fields = {}
        i = 2
        while i < len(parts):
            if parts[i] == "+" and i + 1 < len(parts):
                key = parts[i + 1]
                j = i + 2
                values = []
                while j < len(parts) and parts[j] != "+":
                    values.append(parts[j])
                    j += 1
                if key == "RECT":
                    numbers = [int(value) for value in values if value not in "()"][:4]
                    edges += [2 * value for value in numbers]
                elif key == "POLYGON":
                    edges += [2 * int(value) for value in values if value not in "()"]
                else:
                    fields[key] = values
                i = j
            else:
                i += 1
        if "CUTSIZE" in fields:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0"] * 4)]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for k in range(columns):
                left = -width + 2 * k * (cut_x + space_x)
                edges += [2 * origin_x + left, 2 * origin_x + left + 2 * cut_x]
            for k in range(rows):
                low = -height + 2 * k * (cut_y + space_y)
                edges += [2 * origin_y + low, 2 * origin_y + low + 2 * cut_y]
            for (enclosure_x, enclosure_y), (offset_x, offset_y) in (((bottom_x, bottom_y), offsets[0:2]),
                                                                      ((top_x, top_y), offsets[2:4])):
                for sign in (-1, 1):
                    edges.append(2 * (origin_x + offset_x) + sign * (width + 2 * enclosure_x))
                    edges.append(2 * (origin_y + offset_y) + sign * (height + 2 * enclosure_y))
        vias[name] = edges
    return vias


def supply_shapes(path):
    """Edges of every special net shape and supply pin shape, doubled, with a label for each shape."""
    words = tokens(path)
    units = next((int(float(words[i + 3])) for i in range(len(words)) if words[i] == "UNITS"), 1000)
    vias = via_edges(section(words, "VIAS"))
    shapes = []
    special = section(words, "SPECIALNETS")
    net = None
    layer = None
    width = 0
    i = 0
    while i < len(special):
        word = special[i]
        if word == "-" and layer is None:
            net = special[i + 1]
            i += 2
        elif word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 2 < len(special) \
                and special[i + 1] not in ("+", "("):
            layer = special[i + 1]
            width = int(special[i + 2])
            i += 3
        elif word == "RECT" and special[i + 2] == "(":
            numbers = [int(special[i + k]) for k in (3, 4, 7, 8)]
            shapes.append((f"{net} {special[i + 1]} rectangle", [2 * value for value in numbers]))
            i += 10
        elif word == "(" and layer is not None:
            points = []
            while i < len(special) and special[i] == "(":
                x, y = special[i + 1], special[i + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                i += 4 if special[i + 3] == ")" else 5
            if i < len(special) and special[i] not in (";", "NEW", "+", "-"):
                name = special[i]
                if name not in vias:
                    raise Failure(f"via {name} of {net} has no definition in the DEF")
                x, y = points[-1]
                edges = [2 * (x if k % 2 == 0 else y) + edge for k, edge in enumerate(vias[name])]
                shapes.append((f"{net} via {name} at ({x / units:.3f}, {y / units:.3f})", edges))
                i += 1
                points = points[:-1]
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                edges = []
                if y0 == y1:
                    edges = [2 * x0, 2 * x1, 2 * y0 - width, 2 * y0 + width]
                elif x0 == x1:
                    edges = [2 * y0, 2 * y1, 2 * x0 - width, 2 * x0 + width]
                else:
                    edges = [2 * v + sign * width for v in (x0, y0, x1, y1) for sign in (-1, 1)]
                shapes.append((f"{net} {layer} wire ({x0 / units:.3f}, {y0 / units:.3f}) "
                               f"to ({x1 / units:.3f}, {y1 / units:.3f}), {width / units:.3f} wide", edges))
        elif word == ";":
            layer = None
            i += 1
        else:
            i += 1
    for parts in statements(section(words, "PINS")):
        if "USE" not in parts or parts[parts.index("USE") + 1] not in ("POWER", "GROUND"):
            continue
        name = parts[1]
        # a port's shapes share the placement that follows them
        rects = []
        for j, part in enumerate(parts):
            if part == "LAYER":
                rects.append((parts[j + 1], [int(parts[j + k]) for k in (3, 4, 7, 8)], None))
            elif part in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(parts[j + 2]), int(parts[j + 3]), parts[j + 5])
                rects = [(layer_name, rect, place if given is None else given) for layer_name, rect, given in rects]
        for layer_name, (ax, ay, bx, by), place in rects:
            if place is None:
                raise Failure(f"supply pin {name} on {layer_name} is not placed")
            px, py, orient = place
            sign_x, sign_y, swap = ORIENT[orient]
            edges = []
            for x, y in ((ax, ay), (bx, by)):
                if swap:
                    x, y = y, x
                edges += [2 * (px + sign_x * x), 2 * (py + sign_y * y)]
            shapes.append((f"supply pin {name} on {layer_name}", edges))
    return shapes, units


def check_grid(path, report):
    shapes, units = supply_shapes(path)
    step = 2 * int(round(manufacturing_grid() * units))
    off = [label for label, edges in shapes if any(edge % step for edge in edges)]
    report(shapes and not off, f"{len(shapes)} supply shapes and pins on the {step // 2 * 1000 // units} nm "
           "manufacturing grid" + (f"; {len(off)} off it: {off[:3]}" if off else ""))


# every power source that sign-off is given sits at the centre of a tap of its net, and every tap has one
def check_sources(design, signoff_path, report):
    with open(signoff_path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        taps = [(port["layer"], [port["place"][0] + port["rect"][0], port["place"][1] + port["rect"][1],
                                 port["place"][0] + port["rect"][2], port["place"][1] + port["rect"][3]])
                for pin in design["pins"].values() if pin["net"] == net for port in pin["ports"]
                if port["layer"] == "TopMetal2" and port["place"] is not None]
        listed = sources.get(net, [])
        used = set()
        stray = []
        for layer, x, y in listed:
            hits = [k for k, (tap_layer, r) in enumerate(taps) if tap_layer == layer
                    and abs((r[0] + r[2]) / 2 - x) < 0.0005 and abs((r[1] + r[3]) / 2 - y) < 0.0005]
            if hits:
                used.update(hits)
            else:
                stray.append((x, y))
        report(listed and not stray and len(used) == len(taps),
               f"{net}: {len(listed)} power sources in {os.path.basename(signoff_path)} at the centres of its "
               f"{len(taps)} taps" + (f"; at no tap's centre: {stray[:3]}" if stray else "")
               + (f"; taps without a source: {len(taps) - len(used)}" if len(used) < len(taps) else ""))


def cell_center(component, macros):
    box = outline(component, macros)
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def reach(design, macros, pin_name, instance):
    (px, py), (cx, cy) = pin_center(design["pins"][pin_name]), cell_center(design["components"][instance], macros)
    return abs(px - cx) + abs(py - cy)


# the one buffer or inverter between each port and its logic, beside the pin; clock ports keep their tree
def check_port_buffers(design, macros, report):
    members_of = {}
    for name, members in design["nets"].items():
        for member in members:
            if member[0] == "PIN":
                members_of[member[1]] = [m for m in members if m[0] != "PIN"
                                         and not DIODE.match(design["components"][m[0]]["master"])]
    distances = []
    unbuffered = []
    for name in signal_pins(design):
        members = members_of.get(name, [])
        if not members or any(pin in CLOCK_PINS for _, pin in members):
            continue
        if len(members) != 1 or not REPEATER.match(design["components"][members[0][0]]["master"]):
            unbuffered.append(name)
            continue
        distances.append((reach(design, macros, name, members[0][0]), name, members[0][0]))
    report(not unbuffered, f"{len(distances)} ports with a buffer of their own"
           + (f"; without: {unbuffered[:5]}" if unbuffered else ""))
    far = sorted(item for item in distances if item[0] > PIN_REACH)
    if distances:
        worst = max(distances)
        report(not far, f"port buffers within {PIN_REACH:.0f} um of their pins, farthest {worst[0]:.1f} um "
               f"({worst[1]})" + (f"; {len(far)} beyond: {[(round(d, 1), p) for d, p, _ in far[-3:]]}" if far else ""))


# a pin of a placed block, at the centre of its first shape, in the block's orientation
def block_pin_point(component, macros, pin):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    x0, y0, x1, y1 = macros[component["master"]]["pin_rects"][pin][0]
    px, py = (x0 + x1) / 2.0, (y0 + y1) / 2.0
    flips = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
    if orient not in flips:
        raise Failure(f"block {component['master']} turned {orient}")
    flip_x, flip_y = flips[orient]
    return x + (width - px if flip_x else px), y + (height - py if flip_y else py)


# the buffer that the flow gives a partition output with a far reach, beside the output's pin
def check_block_output_buffers(design, macros, report):
    net_of_member = {}
    for name, members in design["nets"].items():
        for member in members:
            net_of_member[tuple(member)] = name
    distances = []
    for name, component in design["components"].items():
        if not re.match(r"block_output\d+$", name) or not REPEATER.match(component["master"]):
            continue
        net = net_of_member.get((name, "A"))
        blocks = [m for m in design["nets"].get(net, []) if m[0] in PARTITIONS]
        if len(blocks) != 1:
            report(False, f"block output buffer {name} reads {len(blocks)} partition pins")
            continue
        block, pin = blocks[0]
        bx, by = block_pin_point(design["components"][block], macros, pin)
        cx, cy = cell_center(component, macros)
        distances.append((abs(bx - cx) + abs(by - cy), f"{block}/{pin}", name))
    if not distances:
        report(False, "buffers at partition outputs: none found")
        return
    far = sorted(item for item in distances if item[0] > PIN_REACH)
    worst = max(distances)
    report(not far, f"{len(distances)} partition output buffers within {PIN_REACH:.0f} um of their pins, farthest "
           f"{worst[0]:.1f} um ({worst[1]})"
           + (f"; {len(far)} beyond: {[(round(d, 1), p) for d, p, _ in far[-3:]]}" if far else ""))


# each chain that ends on a register after its segment ends beside its scan output, its latch too
def check_scan_tails(design, chains, macros, report):
    distances = []
    missing = []
    for chain in chains:
        items = chain["items"]
        if len(items) < 3 or items[-1][0] != "flop" or items[-2][0] != "latch" or items[-3][0] != "segment":
            missing.append(chain["out"])
            continue
        for item in items[-2:]:
            if item[1] not in design["components"] or chain["out"] not in design["pins"]:
                raise Failure(f"{item[1]} or {chain['out']} is not in the layout")
            distances.append((reach(design, macros, chain["out"], item[1]), chain["out"], item[1]))
    report(chains and not missing, f"{len(chains) - len(missing)} chains end on a register behind a lockup latch "
           "after their segment" + (f"; not: {missing[:5]}" if missing else ""))
    far = sorted(item for item in distances if item[0] > PIN_REACH)
    if distances:
        worst = max(distances)
        report(not far, f"tail registers and lockup latches within {PIN_REACH:.0f} um of their scan outputs, "
               f"farthest {worst[0]:.1f} um ({worst[2]})"
               + (f"; {len(far)} beyond: {[(round(d, 1), p) for d, p, _ in far[-3:]]}" if far else ""))


# the cells from a chain's last register to its scan output, found back from the pin through their inputs
def cells_to_pin(design, pins_of, net, target, depth=6):
    drivers = [instance for instance, pin in design["nets"].get(net, []) if instance != "PIN" and pin in OUTPUTS]
    if len(drivers) != 1 or depth == 0:
        return None
    if drivers[0] == target:
        return []
    if SCAN_FLOP.match(design["components"][drivers[0]]["master"]):
        return None
    for pin, upstream in pins_of.get(drivers[0], []):
        if pin in OUTPUTS or pin in CLOCK_PINS:
            continue
        found = cells_to_pin(design, pins_of, upstream, target, depth - 1)
        if found is not None:
            return [drivers[0]] + found
    return None


# each of the partition's chains ends on a register beside its scan output, with every cell between them
def check_partition_scan_ends(design, chains, macros, report):
    pins_of = {}
    for name, members in design["nets"].items():
        for instance, pin in members:
            pins_of.setdefault(instance, []).append((pin, name))
    distances = []
    unreached = []
    for chain in chains:
        tail = chain["items"][-1] if chain["items"] else None
        out_net = next((name for pin, name in pins_of.get("PIN", []) if pin == chain["out"]), None)
        if tail is None or tail[0] != "flop" or tail[1] not in design["components"] or out_net is None:
            unreached.append(chain["out"])
            continue
        cells = cells_to_pin(design, pins_of, out_net, tail[1])
        if cells is None:
            unreached.append(chain["out"])
            continue
        for instance in cells + [tail[1]]:
            distances.append((reach(design, macros, chain["out"], instance), chain["out"], instance))
    report(chains and not unreached, f"{len(chains) - len(unreached)} chains reach their scan output from a last "
           "register" + (f"; not: {unreached[:5]}" if unreached else ""))
    far = sorted(item for item in distances if item[0] > PIN_REACH)
    if distances:
        worst = max(distances)
        report(not far, f"last registers and the cells after them within {PIN_REACH:.0f} um of their scan outputs, "
               f"farthest {worst[0]:.1f} um ({worst[2]})"
               + (f"; {len(far)} beyond: {[(round(d, 1), p, c) for d, p, c in far[-3:]]}" if far else ""))


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"in": words[2], "out": words[3], "length": int(words[4]), "items": []})
            elif chains:
                chains[-1]["items"].append(words)
    return chains


def net_of(design, instance, pin):
    for name, members in design["nets"].items():
        if (instance, pin) in members:
            return name
    return None


# the net that drives a scan input, back through buffers and pairs of inverters that repair put in
def source_net(design, pin_of, net, limit=64):
    inversions = 0
    for _ in range(limit):
        drivers = [(instance, pin) for instance, pin in design["nets"].get(net, [])
                   if instance != "PIN" and pin in OUTPUTS]
        if len(drivers) != 1:
            break
        instance = drivers[0][0]
        master = design["components"].get(instance, {}).get("master", "")
        if not REPEATER.match(master):
            break
        inversions += "_inv_" in master
        upstream = pin_of.get((instance, "A"))
        if upstream is None:
            break
        net = upstream
    return net if inversions % 2 == 0 else None


def check_scan(design, chains, level, report):
    expected = LEVEL_CHAINS[level]
    report(len(chains) == expected, f"{len(chains)} scan chains, {expected} wanted")
    if not chains:
        return
    lengths = [chain["length"] for chain in chains]
    report(max(lengths) <= (1 + CHAIN_SPREAD) * min(lengths), f"chain lengths {min(lengths)} to {max(lengths)}")
    pin_of = {}
    for name, members in design["nets"].items():
        for member in members:
            pin_of[member] = name
    for index, chain in enumerate(chains):
        net = pin_of.get(("PIN", chain["in"]))
        clock = None
        faults = []
        counted = 0
        last_flop = None
        for item in chain["items"]:
            kind = item[0]
            if kind == "flop":
                name, domain = item[1], item[2]
                component = design["components"].get(name)
                if component is None or not SCAN_FLOP.match(component["master"]):
                    faults.append(f"{name} is no scan flop")
                if clock is not None and domain != clock:
                    faults.append(f"clock changes at {name} without a lockup latch")
                if net is None or source_net(design, pin_of, pin_of.get((name, "SCD"))) != net:
                    faults.append(f"{name} not fed by the chain")
                net = pin_of.get((name, "Q"))
                clock = domain
                counted += 1
                last_flop = item
            elif kind == "latch":
                name = item[1]
                component = design["components"].get(name)
                if component is None or not LOCKUP_LATCH.match(component["master"]):
                    faults.append(f"{name} is no lockup latch")
                if net is None or source_net(design, pin_of, pin_of.get((name, "D"))) != net:
                    faults.append(f"{name} not fed by the chain")
                net = pin_of.get((name, "Q"))
                clock = None
            elif kind == "segment":
                instance, segment, length = item[1], item[2], int(item[3])
                if clock is not None:
                    faults.append(f"segment of {instance} entered without a lockup latch")
                if net is None or source_net(design, pin_of, pin_of.get((instance, f"scan_in[{segment}]"))) != net:
                    faults.append(f"segment {segment} of {instance} not fed by the chain")
                net = pin_of.get((instance, f"scan_out[{segment}]"))
                counted += length
                clock = "segment"
                last_flop = None
        if counted != chain["length"]:
            faults.append(f"length {counted} against {chain['length']} recorded")
        if last_flop is not None and last_flop[3] == "1":
            faults.append(f"ends on the synchronizer stage {last_flop[1]}")
        out_net = source_net(design, pin_of, pin_of.get(("PIN", chain["out"])))
        gated = any(source_net(design, pin_of, pin_of.get((gate, name))) == net
                    for gate, pin in design["nets"].get(out_net, []) if gate != "PIN" and pin in OUTPUTS
                    for name in ("A", "B", "A1", "A2", "B1"))
        if net is None or (out_net != net and not gated):
            faults.append(f"does not reach {chain['out']}")
        report(not faults, f"chain {index}: {chain['length']} long" + (f"; {faults[:3]}" if faults else ""))


def check_layers(level, settings, report):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as stream:
        limits = tomllib.load(stream)
    wanted = limits.get("routing", {}).get("top_layer")
    report(wanted == LEVEL_TOP_LAYER[level], f"sign-off top layer {wanted}")
    report(settings.get("max_layer") == wanted, f"flow's max routing layer {settings.get('max_layer')}")


def check_level(level, build, macros, def_path=None, chains_path=None, signoff_path=None):
    failures = []

    def report(ok, text, quiet=False):
        if not ok:
            failures.append(text)
            print(f"FAIL {level}: {text}")
        elif not quiet:
            print(f"ok   {level}: {text}")

    settings = read_setup(level)
    def_path = def_path or os.path.join(build, level, "placed.def")
    chains_path = chains_path or os.path.join(build, level, "scan_chains.txt")
    signoff_path = signoff_path or os.path.join(ROOT, "signoff", f"{level}.toml")
    try:
        check_layers(level, settings, report)
        design = read_def(def_path)
        check_grid(def_path, report)
        chains = read_chains(chains_path)
        if level == "xcm_part":
            check_utilization(design, macros, settings, report)
            check_memories(design, macros, report)
            check_partition_pins(design, report)
            check_port_buffers(design, macros, report)
            check_partition_scan_ends(design, chains, macros, report)
        else:
            check_partitions(design, macros, report)
            check_keepout(design, macros, report)
            check_top_pins(design, settings, report)
            check_taps(design, report)
            check_tap_edges(design, special_wires(def_path), report)
            check_sources(design, signoff_path, report)
            check_port_buffers(design, macros, report)
            check_block_output_buffers(design, macros, report)
            check_scan_tails(design, chains, macros, report)
        check_scan(design, chains, level, report)
    except (OSError, KeyError, IndexError, ValueError, Failure) as error:
        report(False, f"check could not run: {error!r}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", choices=sorted(LEVEL_CHAINS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--chains")
    parser.add_argument("--signoff", help="sign-off configuration whose power sources the taps must carry")
    args = parser.parse_args()
    macros = {}
    for path in lef_paths(args.build):
        if os.path.exists(path):
            read_lef(path, macros)
    failures = []
    for level in args.levels:
        failures += check_level(level, args.build, macros, args.def_path, args.chains, args.signoff)
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
