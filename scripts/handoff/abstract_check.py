#!/usr/bin/env python3
"""A level's LEF abstract against its layout over the keep-out: no obstruction or pin below the crossing layers
inside it, every shape of the layout on a crossing layer there obstructed, nothing more obstructed there, and,
against the abstract as the router wrote it, the same obstructions and pins everywhere else."""

import argparse
import sys

import layout_shapes as shapes
from open_keepout import arguments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="the abstract to check")
    arguments(parser)
    parser.add_argument("--written", help="the abstract as the router wrote it")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def judge(name, problems, passed):
        if problems:
            failures.append(name)
            lines.append(f"FAIL {name}")
            lines.extend(f"  {problem}" for problem in problems[:20])
            if len(problems) > 20:
                lines.append(f"  and {len(problems) - 20} more")
        else:
            lines.append(f"ok   {name}: {passed}")

    try:
        layout = shapes.read_layout(args.def_file, args.setup, args.tech_lef, args.lef)
        design = layout["design"]
        abstract = shapes.Abstract(args.abstract, design.unit)
        written = shapes.Abstract(args.written, design.unit) if args.written else None
    except shapes.LayoutError as error:
        print(f"abstract check: {error}")
        return 1
    unit = design.unit
    tech = design.tech
    box = layout["box"]
    crossing = layout["crossing"]
    lowest = min(tech.order(layer) for layer in crossing)
    area = lambda value: f"{value / unit / unit:,.3f} um2"
    lines.append(f"{abstract.name}: keep-out {shapes.format_box(box, unit)} um, crossed by {', '.join(crossing)}")

    die = design.die
    judge("outline", [] if die[:2] == (0, 0) and abstract.size == (die[2], die[3]) and abstract.origin == (0, 0)
          else [f"the abstract is {abstract.size} at {abstract.origin}, the die {die}"], "the abstract's size is the die's")

    judge("layout below the crossing layers", layout["faults"], "no cell, wire, via or pin in the keep-out")

    below = []
    for kind, layer, rect in [("obstruction", layer, rect) for layer, rect in abstract.obstructions] + \
            [(f"pin {name}", layer, rect) for name, ports in abstract.pins.items() for layer, rect in ports]:
        if layer not in tech.index:
            below.append(f"{kind} on {layer}, which the technology does not have")
        elif tech.order(layer) < lowest and shapes.overlaps(rect, box):
            below.append(f"{kind} on {layer} at {shapes.format_box(rect, unit)}")
    judge("abstract below the crossing layers", below, "no obstruction or pin shape in the keep-out")

    open_shapes = []
    extra = []
    for layer in crossing:
        own = [rect for shape_layer, rect, _ in layout["shapes"] if shape_layer == layer]
        cover = abstract.layer_shapes(layer)
        for rect in own:
            left = shapes.uncovered([rect], cover, box)
            if left:
                open_shapes.append(f"{layer} shape at {shapes.format_box(rect, unit)}: {area(left)} not obstructed")
        more = shapes.uncovered(abstract.layer_shapes(layer, pins=False), own, box)
        if more:
            extra.append(f"{layer}: {area(more)} obstructed in the keep-out beyond the layout's shapes")
    count = len([shape for shape in layout["shapes"] if shape[0] in crossing])
    judge("layout's shapes on the crossing layers obstructed", open_shapes, f"all {count} obstructed")
    judge("nothing else obstructed on the crossing layers", extra, "no more than the layout's shapes")

    if written:
        changed = []
        rest = shapes.subtract((0, 0, die[2], die[3]), box)
        for layer in sorted({layer for layer, _ in written.obstructions + abstract.obstructions}):
            before = [rect for shape_layer, rect in written.obstructions if shape_layer == layer]
            after = [rect for shape_layer, rect in abstract.obstructions if shape_layer == layer]
            lost = sum(shapes.uncovered(before, after, piece) for piece in rest)
            gained = sum(shapes.uncovered(after, before, piece) for piece in rest)
            if lost or gained:
                changed.append(f"{layer}: {area(lost)} less and {area(gained)} more obstructed outside the keep-out")
        if abstract.pins != written.pins:
            changed.append("the pins differ from the written abstract's")
        kept = [line for at, line in enumerate(abstract.lines) if not in_span(at, abstract.obs_lines)]
        if kept != [line for at, line in enumerate(written.lines) if not in_span(at, written.obs_lines)]:
            changed.append("lines outside OBS differ from the written abstract's")
        judge("outside the keep-out as written", changed, f"the same obstructions and pins as {args.written}")

    lines.append(f"{len(failures)} failed" if failures else "abstract check: PASS")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def in_span(index, span):
    return span is not None and span[0] <= index <= span[1]


if __name__ == "__main__":
    sys.exit(main())
