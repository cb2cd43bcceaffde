#!/usr/bin/env python3
"""Checks a netlist with supplies against the final netlist: the same instances and connections, the
layout's antenna diodes besides, and every instance on both supplies."""

import argparse
import sys

import netlist

SUPPLIES = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("final")
    parser.add_argument("supplied")
    parser.add_argument("--extra-cells", nargs="*", default=["sg13g2_antennanp"],
                        help="cells that only the netlist with supplies may hold")
    args = parser.parse_args()

    final = netlist.read(args.final)[args.design]
    supplied = netlist.read(args.supplied)[args.design]
    problems = []
    for supply in SUPPLIES:
        if supplied.ports.get(supply) != "inout":
            problems.append(f"no supply port {supply}")
    for name, cell in final.cells.items():
        if supplied.cells.get(name) != cell:
            problems.append(f"{name} ({cell}) is {supplied.cells.get(name, 'missing')} in {args.supplied}")
            continue
        signals = {pin: nets for pin, nets in supplied.pins[name].items() if nets not in ([s] for s in SUPPLIES)}
        if signals != final.pins[name]:
            problems.append(f"{name}: its signal connections differ")
    extra = {}
    for name, cell in supplied.cells.items():
        if name not in final.cells:
            if cell not in args.extra_cells:
                problems.append(f"{name} ({cell}) is not in {args.final}")
            extra[cell] = extra.get(cell, 0) + 1
        nets = {net for connected in supplied.pins[name].values() for net in connected}
        for supply in SUPPLIES:
            if supply not in nets:
                problems.append(f"{name} ({cell}) has no {supply}")
    if problems:
        for problem in problems[:20]:
            print(problem, file=sys.stderr)
        raise SystemExit(f"{args.supplied}: {len(problems)} problems")
    added = ", ".join(f"{count} {cell}" for cell, count in sorted(extra.items())) or "nothing"
    print(f"{args.supplied}: {len(supplied.cells)} instances on {' and '.join(SUPPLIES)}, "
          f"the final netlist's {len(final.cells)} with {added} besides")


if __name__ == "__main__":
    main()
