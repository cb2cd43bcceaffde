#!/usr/bin/env python3
"""The GDS merge takes a cell that two memories share once, and stops on a shared name with other shapes.

Small layouts written here stand for a level's own GDS (a top cell placing two empty memory cells) and for two
memory files that both hold a cell named SHARED. A plain merge by cell name, which reads both memory files
into one layout, gives SHARED two copies of its shapes; the project's merge must give it one. Where each file's
SHARED places a via cell of another name, the second file's via must not be left behind as a top cell, and a
merge that gives more than one top cell fails. Two merges of the same files give the same bytes, whatever
order the level's own GDS lists its cells in.
"""
import pathlib
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = pathlib.Path(__file__).resolve().parent
SCRIPT = HERE.parent / "flow" / "lib" / "gds_merge.py"
METAL = (8, 0)
VIA = (19, 0)


def write_own(path, memories=("MEMA", "MEMB"), filled=(), spare=False, top_last=False):
    layout = db.Layout()
    layout.dbu = 0.001
    if top_last:
        cells = {name: layout.create_cell(name) for name in reversed(memories)}
        top = layout.create_cell("TOP")
    else:
        top = layout.create_cell("TOP")
        cells = {name: layout.create_cell(name) for name in memories}
    metal = layout.layer(*METAL)
    top.shapes(metal).insert(db.Box(0, 0, 100, 100))
    for number, name in enumerate(memories):
        cell = cells[name]
        if name in filled:
            cell.shapes(metal).insert(db.Box(0, 0, 5, 5))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(1000 * number, 0)))
    if spare:
        layout.create_cell("SPARE").shapes(metal).insert(db.Box(0, 0, 1, 1))
    layout.write(str(path))


def write_memory(path, name, shared_box=(0, 0, 10, 10), dbu=0.001, via=None):
    layout = db.Layout()
    layout.dbu = dbu
    memory = layout.create_cell(name)
    shared = layout.create_cell("SHARED")
    metal = layout.layer(*METAL)
    shared.shapes(metal).insert(db.Box(*shared_box))
    shared.shapes(metal).insert(db.Text("VDD!", db.Trans(5, 5)))
    if via:
        # the same via under a name of each file's own
        contact = layout.create_cell(via)
        contact.shapes(layout.layer(*VIA)).insert(db.Box(2, 2, 4, 4))
        shared.insert(db.CellInstArray(contact.cell_index(), db.Trans(0, 0)))
    own = layout.create_cell(f"{name}_OWN")
    own.shapes(metal).insert(db.Box(20, 20, 30, 30))
    for step in range(4):
        memory.insert(db.CellInstArray(shared.cell_index(), db.Trans(0, 20 * step)))
    memory.insert(db.CellInstArray(own.cell_index(), db.Trans(0, 0)))
    layout.write(str(path))


def run(folder, own, sources):
    listing = folder / "sources.txt"
    listing.write_text("".join(f"{name} {path}\n" for name, path in sources))
    out = folder / "merged.gds"
    done = subprocess.run([sys.executable, str(SCRIPT), str(own), str(listing), str(out)], capture_output=True, text=True)
    return done.returncode, out, done.stderr


def shapes_of(path, name):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(name)
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes()), layout


def case(root, label, memories=("MEMA", "MEMB"), filled=(), b_box=(0, 0, 10, 10), b_dbu=0.001, missing=False,
         vias=(None, None), spare=False, top_last=False):
    folder = root / label.replace(" ", "_")
    folder.mkdir()
    write_own(folder / "own.gds", memories=memories, filled=filled, spare=spare, top_last=top_last)
    write_memory(folder / "a.gds", "MEMA", via=vias[0])
    write_memory(folder / "b.gds", "MEMB", shared_box=b_box, dbu=b_dbu, via=vias[1])
    sources = [("MEMA", folder / "a.gds"), ("MEMB", folder / "b.gds")]
    if missing:
        sources.append(("MEMC", folder / "a.gds"))
    return run(folder, folder / "own.gds", sources)


def main():
    failures = []

    def expect(name, got, wanted):
        print(f"{name}: {got}, {'as expected' if got == wanted else 'WRONG, expected ' + str(wanted)}")
        if got != wanted:
            failures.append(name)

    with tempfile.TemporaryDirectory() as scratch:
        root = pathlib.Path(scratch)

        # a plain merge by cell name, for comparison: SHARED gets both files' shapes
        plain_folder = root / "plain"
        plain_folder.mkdir()
        write_memory(plain_folder / "a.gds", "MEMA")
        write_memory(plain_folder / "b.gds", "MEMB")
        plain = db.Layout()
        plain.read(str(plain_folder / "a.gds"))
        plain.read(str(plain_folder / "b.gds"))
        shared = plain.cell("SHARED")
        expect("plain merge: shapes in SHARED", sum(shared.shapes(layer).size() for layer in plain.layer_indexes()), 4)

        code, out, _ = case(root, "clean")
        expect("clean: exit", code, 0)
        if code == 0:
            count, layout = shapes_of(out, "SHARED")
            expect("clean: shapes in SHARED", count, 2)
            expect("clean: cells named SHARED", sum(1 for cell in layout.each_cell() if cell.name.startswith("SHARED")), 1)
            expect("clean: instances in MEMB", layout.cell("MEMB").child_instances(), 5)
            expect("clean: shapes under TOP", sum(1 for _ in layout.cell("TOP").begin_shapes_rec(layout.layer(*METAL))),
                   1 + 2 * (4 * 2 + 1))

        # each file's SHARED places its own via: the second file's via cell must not become a top cell
        code, out, error = case(root, "shared cell with a via of another name", vias=("VIA_A", "VIA_B"))
        expect("shared via: exit", code, 0)
        if code == 0:
            layout = db.Layout()
            layout.read(str(out))
            expect("shared via: top cells", sorted(cell.name for cell in layout.top_cells()), ["TOP"])
            expect("shared via: cell VIA_B copied", layout.has_cell("VIA_B"), False)
            expect("shared via: vias under TOP", sum(1 for _ in layout.cell("TOP").begin_shapes_rec(layout.layer(*VIA))), 2 * 4)
        else:
            print(error)

        # repeatable bytes: no time stamps, and the own GDS's cell order does not matter
        runs = [case(root, f"repeat {number}", vias=("VIA_A", "VIA_B"), top_last=number == 2) for number in (1, 2)]
        expect("repeat: exits", [code for code, _, _ in runs], [0, 0])
        if all(code == 0 for code, _, _ in runs):
            first, second = (out.read_bytes() for _, out, _ in runs)
            expect("repeat: same bytes", first == second, True)
            # BGNLIB follows the 6-byte HEADER record and holds the modification and access times in 24 bytes
            expect("repeat: BGNLIB record", first[6:10], bytes.fromhex("001c0102"))
            expect("repeat: time stamps", first[10:34], bytes(24))

        # the check on the merged layout, given one with a cell that nothing places
        sys.path.insert(0, str(SCRIPT.parent))
        import gds_merge
        loose = db.Layout()
        loose.create_cell("TOP")
        loose.create_cell("VIA_B")
        try:
            gds_merge.check_one_top(loose, "TOP")
            said = ""
        except gds_merge.MergeError as error:
            said = str(error)
        expect("merged layout with a loose via cell: refused", "2 top cells" in said, True)

        for label, options, says in [
            ("shared cell with other shapes", {"b_box": (0, 0, 10, 12)}, "cell SHARED differs"),
            ("own GDS with a second top cell", {"spare": True}, "top cells"),
            ("memory not empty in the own GDS", {"filled": ("MEMB",)}, "already has contents"),
            ("memory missing from the own GDS", {"missing": True}, "MEMC: no cell"),
            ("other database unit", {"b_dbu": 0.0005}, "database unit"),
        ]:
            code, _, error = case(root, label, **options)
            expect(f"{label}: exit and message", (code, says in error), (1, True))
    print("gds merge test " + ("fails" if failures else "passes"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
