#!/usr/bin/env python3
"""Outline, blocks, blockages and pins of a level by side and layer, read from its final DEF."""

import argparse
import re
from collections import OrderedDict

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read(path):
    facts = {"blocks": [], "blockages": [], "pins": OrderedDict()}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                facts["unit"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [tuple(map(int, match)) for match in POINT.findall(line)]
                facts["die"] = (points[0], points[1])
            elif words[0] in ("PINS", "COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and "FIXED" in words and words[2][:7] != "sg13g2_":
                x, y = map(int, POINT.search(line).groups())
                facts["blocks"].append((words[1], words[2], x, y, words[words.index(")") + 1]))
            elif section == "BLOCKAGES" and words[0] == "-":
                kind = words[2] if words[1] == "LAYER" else words[1]
                box = tuple(map(int, sum(POINT.findall(line), ())))
                facts["blockages"].append((kind, box))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "direction": words[words.index("DIRECTION") + 1],
                           "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL", "ports": []}
                    facts["pins"][pin["name"]] = pin
                elif words[:2] == ["+", "LAYER"]:
                    box = [tuple(map(int, match)) for match in POINT.findall(line)]
                    pin["ports"].append({"layer": words[2], "box": box})
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    x, y = map(int, POINT.search(line).groups())
                    for port in pin["ports"]:
                        port.setdefault("at", (x, y))
    return facts


def side(facts, x, y):
    (x0, y0), (x1, y1) = facts["die"]
    gaps = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    return min(gaps, key=gaps.get)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    facts = read(args.def_file)
    unit = facts["unit"]
    um = lambda value: f"{value / unit:,.3f}".rstrip("0").rstrip(".")
    (x0, y0), (x1, y1) = facts["die"]
    lines = [f"die {um(x1 - x0)} x {um(y1 - y0)} um, origin ({um(x0)}, {um(y0)})", ""]

    if facts["blocks"]:
        lines.append("blocks (lower left corner, um)")
        for name, master, x, y, orient in facts["blocks"]:
            lines.append(f"  {name.replace(chr(92), ''):<34} {master:<34} ({um(x)}, {um(y)}) {orient}")
        lines.append("")
    if facts["blockages"]:
        lines.append("blockages (um)")
        for kind, box in facts["blockages"]:
            lines.append(f"  {kind:<10} ({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])})")
        lines.append("")

    groups = OrderedDict()
    supplies = []
    for pin in facts["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        port = pin["ports"][0]
        x, y = port["at"]
        along = x if side(facts, x, y) in ("north", "south") else y
        key = (side(facts, x, y), port["layer"], base(pin["name"]))
        group = groups.setdefault(key, {"direction": pin["direction"], "count": 0, "low": along, "high": along})
        group["count"] += 1
        group["low"] = min(group["low"], along)
        group["high"] = max(group["high"], along)
    lines.append("signal pins by side and layer; span along the edge in um (x on north and south, y on east and west)")
    lines.append(f"  {'side':<6} {'layer':<10} {'port':<18} {'dir':<7} {'bits':>5}  span")
    for (edge, layer, name), group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], item[1]["low"])):
        span = um(group["low"]) if group["count"] == 1 else f"{um(group['low'])} to {um(group['high'])}"
        lines.append(f"  {edge:<6} {layer:<10} {name:<18} {group['direction'].lower():<7} {group['count']:>5}  {span}")
    lines.append("")

    lines.append("supply pins (centre and size in um; a pin of many shapes by its full-length ones)")
    for pin in supplies:
        shapes = []
        for port in pin["ports"]:
            x, y = port["at"]
            (bx0, by0), (bx1, by1) = port["box"][0], port["box"][1]
            shapes.append((port["layer"], x + (bx0 + bx1) / 2, y + (by0 + by1) / 2, bx1 - bx0, by1 - by0))
        if len(shapes) <= 12:
            for layer, x, y, width, height in shapes:
                lines.append(f"  {pin['name']:<4} {layer:<10} ({um(x)}, {um(y)})  {um(width)} x {um(height)}")
            continue
        tall = max(shape[4] for shape in shapes)
        stripes = sorted(shape for shape in shapes if shape[4] == tall)
        lines.append(f"  {pin['name']:<4} {stripes[0][0]:<10} {len(stripes)} stripes {um(stripes[0][3])} um wide and "
                     f"{um(tall)} um long, centres from x {um(stripes[0][1])} to {um(stripes[-1][1])}")
    lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
