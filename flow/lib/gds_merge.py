"""Merge the layouts of memories and hardened blocks into a level's own GDS.

The level's own GDS holds its cells and wires, with each memory or block as an empty cell of its name. Each
source GDS then fills that cell with its hierarchy. A cell below it whose name is already in the layout (a
bit cell shared by several memories, a standard cell or a via of a block) is taken once: it must make the
same shapes as the one there, or the merge stops. Adding a second copy's shapes and instances to the first,
as a plain merge of several files by cell name does, would repeat every shared cell's contents once for each
file, and again at each level of the hierarchy below. Cells that only a shared cell places are not copied,
because the cell already there places its own, and the result must hold exactly one top cell, the level's.

The output is written without time stamps, with the level's name as library name, micrometre user units and
the cells in an order taken from the hierarchy and their names alone, so the same inputs give the same bytes.

    python3 gds_merge.py OWN.gds SOURCES.txt OUT.gds

SOURCES.txt has one line for each memory or block: its cell name and the GDS file that holds it.
"""

import collections
import sys

import klayout.db as db


class MergeError(Exception):
    pass


def fingerprint(cell, known):
    """A cell's shapes and placements, counted, with the cells below by their own fingerprints.

    Labels count by layer, text and position; shapes by layer and polygon. Copies count too, so a cell whose
    contents appear twice differs from the cell that holds them once.
    """
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    layout = cell.layout()
    items = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            if shape.is_text():
                what = f"text {shape.text_string} {shape.text_pos}"
            else:
                what = str(shape.polygon)
            items[(info.layer, info.datatype, what)] += 1
    for instance in cell.each_inst():
        below = fingerprint(layout.cell(instance.cell_index), known)
        for place in instance.cell_inst.each_cplx_trans():
            items[("place", below, str(place))] += 1
    known[cell.cell_index()] = hash(frozenset(items.items()))
    return known[cell.cell_index()]


def is_empty(cell):
    layout = cell.layout()
    return cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def subtree_bottom_up(layout, top):
    """The cells under top and top itself, each after every cell it places."""
    wanted = set(top.called_cells()) | {top.cell_index()}
    return [index for index in layout.each_cell_bottom_up() if index in wanted]


def cells_to_copy(own, source, top, own_prints, source_prints, path):
    """The cells under top that the merge must map: top, each cell the level already has, and each new cell
    that top or a new cell places. A cell already there keeps its own children, so the source's are left out.
    """
    wanted = {top.cell_index()}
    pending = [top.cell_index()]
    while pending:
        for child in source.cell(pending.pop()).each_child_cell():
            if child in wanted:
                continue
            wanted.add(child)
            cell = source.cell(child)
            if own.has_cell(cell.name):
                if fingerprint(own.cell(cell.name), own_prints) != fingerprint(cell, source_prints):
                    raise MergeError(f"{path}: cell {cell.name} differs from the cell of that name already merged")
            else:
                pending.append(child)
    return wanted


def copy_cell(source, target, layout_map, cell_map):
    """Copy the shapes and instances of source into target, which is empty."""
    source_layout = source.layout()
    for layer in source_layout.layer_indexes():
        if source.shapes(layer).is_empty():
            continue
        target.shapes(layout_map(source_layout.get_info(layer))).insert(source.shapes(layer))
    for instance in source.each_inst():
        placed = instance.cell_inst.dup()
        placed.cell_index = cell_map[instance.cell_index]
        target.insert(placed)


def merge(own, sources):
    """Fill each empty cell that sources name. Return {source path: (cells added, cells shared)}."""
    layers = {}

    def layer_of(info):
        key = (info.layer, info.datatype)
        if key not in layers:
            layers[key] = own.layer(info.layer, info.datatype)
        return layers[key]

    own_prints = {}
    summary = {}
    for name, path in sources:
        if not own.has_cell(name):
            raise MergeError(f"{name}: no cell of that name in the level's own GDS")
        slot = own.cell(name)
        if not is_empty(slot):
            raise MergeError(f"{name}: the level's own GDS already has contents for it")
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - own.dbu) > 1e-12:
            raise MergeError(f"{path}: database unit {source.dbu}, the level's is {own.dbu}")
        if not source.has_cell(name):
            raise MergeError(f"{path}: no cell {name}")
        source_prints, cell_map, added, shared = {}, {}, 0, 0
        wanted = cells_to_copy(own, source, source.cell(name), own_prints, source_prints, path)
        for index in subtree_bottom_up(source, source.cell(name)):
            if index not in wanted:
                continue
            cell = source.cell(index)
            if cell.name == name:
                copy_cell(cell, slot, layer_of, cell_map)
                cell_map[index] = slot.cell_index()
            elif own.has_cell(cell.name):
                cell_map[index] = own.cell(cell.name).cell_index()
                shared += 1
            else:
                made = own.create_cell(cell.name)
                copy_cell(cell, made, layer_of, cell_map)
                cell_map[index] = made.cell_index()
                added += 1
        # the merged cell must make exactly the source's shapes, each once
        own_prints.clear()
        if fingerprint(slot, own_prints) != fingerprint(source.cell(name), {}):
            raise MergeError(f"{name}: the merged cell differs from {path}")
        summary[path] = (name, added, shared)
    return summary


def ordered_copy(layout, top_name):
    """A copy of layout with its layers in number order and its cells created in name order.

    The writer's cell order follows the cell indices where the hierarchy leaves it free, so this makes the file's
    order depend on the hierarchy and the names only, not on the order in which the inputs listed their cells.
    """
    out = db.Layout()
    out.dbu = layout.dbu
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    layer_map = {index: out.layer(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layers}
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    cell_map = {cell.cell_index(): out.create_cell(cell.name).cell_index() for cell in cells}
    for cell in cells:
        target = out.cell(cell_map[cell.cell_index()])
        for index in layers:
            if not cell.shapes(index).is_empty():
                target.shapes(layer_map[index]).insert(cell.shapes(index))
        for instance in cell.each_inst():
            placed = instance.cell_inst.dup()
            placed.cell_index = cell_map[instance.cell_index]
            target.insert(placed)
    if not out.has_cell(top_name):
        raise MergeError(f"no cell {top_name} in the merged layout")
    return out


def check_one_top(layout, top_name):
    names = sorted(cell.name for cell in layout.top_cells())
    if names != [top_name]:
        shown = " ".join(names[:5]) + (" ..." if len(names) > 5 else "")
        raise MergeError(f"{len(names)} top cells ({shown}), expected {top_name} alone")


def write_repeatable(layout, path, library):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = library
    options.gds2_user_units = 1.0
    options.gds2_write_cell_properties = False
    options.gds2_write_file_properties = False
    options.write_context_info = False
    layout.write(path, options)


def read_sources(path):
    sources = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise MergeError(f"{path}:{number}: expected a cell name and a GDS file")
            sources.append((fields[0], fields[1]))
    if not sources:
        raise MergeError(f"{path}: no memory or block to merge")
    return sources


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    own_path, sources_path, out_path = argv[1:]
    try:
        own = db.Layout()
        own.read(own_path)
        tops = own.top_cells()
        if len(tops) != 1:
            raise MergeError(f"{own_path}: {len(tops)} top cells, expected one")
        top_name = tops[0].name
        summary = merge(own, read_sources(sources_path))
        check_one_top(own, top_name)
        out = ordered_copy(own, top_name)
        check_one_top(out, top_name)
        write_repeatable(out, out_path, top_name)
    except (MergeError, RuntimeError) as error:
        print(f"gds merge failed: {error}", file=sys.stderr)
        return 1
    for path, (name, added, shared) in summary.items():
        print(f"{name}: from {path}, {added} cells added, {shared} shared with cells already merged")
    print(f"{top_name}: one top cell, {out.cells()} cells written")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
