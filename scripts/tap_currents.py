#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import sys

SCALE = 1.25
EDGE = 1e-6


def run_power(folder):
    report = folder / "report.json"
    if not report.exists():
        raise ValueError(f"{report}: missing")
    data = json.loads(report.read_text())
    power = data.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise ValueError(f"{report}: no positive figure power_mw")
    if data.get("checks", {}).get("ir", {}).get("status") not in ("pass", "fail"):
        raise ValueError(f"{report}: check ir did not run")
    return power


def current_density(tech_lef, layer):
    text = pathlib.Path(tech_lef).read_text()
    block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.M | re.S)
    if block is None:
        raise ValueError(f"{tech_lef}: no layer {layer}")
    match = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", block.group(1))
    if match is None:
        raise ValueError(f"{tech_lef}: {layer} has no DCCURRENTDENSITY AVERAGE")
    return float(match.group(1))


# supply pins of the DEF as (net, layer, rectangle in um)
def tap_pins(def_path):
    text = pathlib.Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^PINS \d+ ;", text, re.M)
    end = text.find("END PINS")
    if start is None or end < 0:
        raise ValueError(f"{def_path}: no PINS section")
    taps = []
    for statement in text[start.end():end].split(";"):
        head = re.search(r"- \S+ \+ NET (\S+) .*?\+ USE (POWER|GROUND)", statement, re.S)
        if head is None:
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                           r"\+ (?:FIXED|FIRM|PLACED|COVER) \( (-?\d+) (-?\d+) \) N\b", statement)
        for layer, ax, ay, bx, by, px, py in ports:
            x0, y0, x1, y1, x, y = (int(value) / units for value in (ax, ay, bx, by, px, py))
            taps.append((head.group(1), layer, [x + x0, y + y0, x + x1, y + y1]))
    return taps


# A tap's current is the largest one of the drop analysis in a segment of the tap's layer with a node on
# its pin. Each run's currents are scaled to 1.25 times the heavier run's power, as the drop is.
def largest_currents(csv_path, taps, net):
    largest = {index: None for index, tap in enumerate(taps) if tap[0] == net}
    with open(csv_path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or len(header) < 7:
            raise ValueError(f"{csv_path}: no segment table")
        for row in rows:
            if len(row) < 7:
                raise ValueError(f"{csv_path}: short line {row}")
            layer_a, xa, ya, layer_b, xb, yb, current = row[:7]
            nodes = [(layer_a, float(xa), float(ya)), (layer_b, float(xb), float(yb))]
            for index in largest:
                _, layer, (x0, y0, x1, y1) = taps[index]
                if any(node_layer == layer and x0 - EDGE <= x <= x1 + EDGE and y0 - EDGE <= y <= y1 + EDGE
                       for node_layer, x, y in nodes):
                    value = abs(float(current))
                    largest[index] = value if largest[index] is None else max(largest[index], value)
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout's DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("runs", nargs="+", type=pathlib.Path,
                        help="sign-off run folders with power and ir, one per workload")
    args = parser.parse_args()

    try:
        powers = [run_power(folder) for folder in args.runs]
        taps = tap_pins(args.def_path)
        if not taps:
            raise ValueError(f"{args.def_path}: no supply pins")
        densities = {layer: current_density(args.tech_lef, layer) for _, layer, _ in taps}
        heavier = max(powers)
        worst = {}
        for folder, power in zip(args.runs, powers):
            for net in sorted({tap[0] for tap in taps}):
                found = largest_currents(folder / "ir" / f"{net}.current.csv", taps, net)
                for index, value in found.items():
                    if value is None:
                        raise ValueError(f"{folder}: no {taps[index][1]} segment of {net} at the tap {taps[index][2]}")
                    scaled = value * SCALE * heavier / power
                    if index not in worst or scaled > worst[index][0]:
                        worst[index] = (scaled, str(folder))
    except (ValueError, OSError, AttributeError) as error:
        print(f"tap currents: {error}")
        return 1

    print(f"largest current of each tap at {SCALE} times {heavier:.2f} mW, and the width that carries it")
    print(f"{'net':<4} {'layer':<10} {'x um':>9} {'y um':>9} {'mA':>7} {'needs um':>9} {'pin um':>7}  run")
    short = []
    for index in sorted(worst, key=lambda k: (taps[k][0], taps[k][2][1], taps[k][2][0])):
        net, layer, (x0, y0, x1, y1) = taps[index]
        current, folder = worst[index]
        milliamps = current * 1e3
        needed = milliamps / densities[layer]
        width = min(x1 - x0, y1 - y0)
        print(f"{net:<4} {layer:<10} {(x0 + x1) / 2:>9.3f} {(y0 + y1) / 2:>9.3f} {milliamps:>7.2f} {needed:>9.2f} "
              f"{width:>7.2f}  {folder}")
        if needed > width + EDGE:
            short.append((net, (x0 + x1) / 2, (y0 + y1) / 2))
    largest = max(worst.values())[0] * 1e3
    print(f"largest tap current {largest:.2f} mA")
    if short:
        print(f"tap currents fail: {len(short)} taps need more width than their pins have: {short[:3]}")
        return 1
    print("tap currents pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
