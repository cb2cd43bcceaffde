#!/usr/bin/env python3
"""Opens a level's keep-out in its written LEF abstract: every layer that the layout leaves empty there is no
longer obstructed over it, and the layers that cross it are obstructed there by the layout's own shapes alone."""

import argparse
import sys

import layout_shapes as shapes


def microns(value, unit):
    return f"{value / unit:.3f}".rstrip("0").rstrip(".")


def arguments(parser):
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--setup", required=True, help="the level's floorplan settings, with design(keepout)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the DEF's masters")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="the abstract as the router wrote it")
    arguments(parser)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layout = shapes.read_layout(args.def_file, args.setup, args.tech_lef, args.lef)
        design = layout["design"]
        abstract = shapes.Abstract(args.written, design.unit)
    except shapes.LayoutError as error:
        print(f"open_keepout: {error}")
        return 1
    unit = design.unit
    box = layout["box"]
    where = shapes.format_box(box, unit)
    if layout["faults"]:
        print(f"open_keepout: the layout is not empty below {layout['crossing'][0]} in the keep-out {where}, "
              "so the abstract cannot leave it open:")
        for fault in layout["faults"][:20]:
            print(f"  {fault}")
        if len(layout["faults"]) > 20:
            print(f"  and {len(layout['faults']) - 20} more")
        return 1
    die = design.die
    if die[:2] != (0, 0) or abstract.size != (die[2], die[3]) or abstract.origin != (0, 0):
        print(f"open_keepout: {args.written} is {abstract.size} at {abstract.origin}, the DEF's die {die}")
        return 1
    if abstract.obs_lines is None:
        print(f"open_keepout: {args.written} has no obstructions to open")
        return 1

    layers = []
    rects = {}
    for layer, rect in abstract.obstructions:
        if layer not in rects:
            layers.append(layer)
            rects[layer] = []
        rects[layer] += shapes.subtract(rect, box)
    kept = {}
    for layer, rect, source in layout["shapes"]:
        if source.startswith("pin ") and not shapes.uncovered([rect], abstract.layer_shapes(layer, obstructions=False), box):
            continue
        if layer not in rects:
            layers.append(layer)
            rects[layer] = []
        if rect not in rects[layer]:
            rects[layer].append(rect)
            kept.setdefault(layer, []).append(source)

    lines = ["  OBS"]
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        for rect in rects[layer]:
            lines.append("     RECT  " + " ".join(microns(value, unit) for value in rect) + " ;")
    lines.append("  END")
    first, last = abstract.obs_lines
    text = abstract.lines[:first] + lines + abstract.lines[last + 1:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))

    opened = [layer for layer in layers if layer not in kept]
    print(f"{abstract.name}: keep-out {where} um open on {', '.join(opened)}")
    for layer, sources in kept.items():
        print(f"{abstract.name}: over the keep-out, {layer} is obstructed by the layout's {len(sources)} shapes "
              f"({', '.join(sorted(set(sources)))}) alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
