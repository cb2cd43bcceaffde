#!/usr/bin/env python3
"""Shape counts per layer under one cell of a GDS, flat (each placement counted) and by cell (each cell once).

    python3 scripts/gds_layers.py FILE.gds CELL

Two files whose outputs are equal hold the same number of shapes on every layer under that cell.
"""
import collections
import sys

import klayout.db as db


def placements(layout, top):
    """How often each cell under top is placed, flat."""
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.size()
    return count


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    layout = db.Layout()
    layout.read(argv[1])
    if not layout.has_cell(argv[2]):
        print(f"{argv[1]}: no cell {argv[2]}", file=sys.stderr)
        return 1
    top = layout.cell(argv[2])
    count = placements(layout, top)
    print(f"top cells: {len(layout.top_cells())}")
    print(f"cells under {top.name}: {len(count)}")
    print("layer  flat  by cell")
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    for layer in layers:
        flat = sum(layout.cell(index).shapes(layer).size() * times for index, times in count.items())
        by_cell = sum(layout.cell(index).shapes(layer).size() for index in count)
        if flat or by_cell:
            info = layout.get_info(layer)
            print(f"{info.layer}/{info.datatype}  {flat}  {by_cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
