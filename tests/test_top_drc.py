#!/usr/bin/env python3
"""scripts/top_drc.py against small layouts: clean ones pass, a broken Metal1 space fails, and a fault inside a
black-boxed cell counts only when that cell is not named."""
import os
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "scripts", "top_drc.py")


def layout(path, top_fault):
    ly = db.Layout()
    ly.dbu = 0.001
    metal1 = ly.layer(8, 0)
    mem = ly.create_cell("MEM")
    # two Metal1 squares 0.05 um apart, under the kit's Metal1 space
    mem.shapes(metal1).insert(db.Box(0, 0, 1000, 1000))
    mem.shapes(metal1).insert(db.Box(1050, 0, 2050, 1000))
    top = ly.create_cell("T")
    top.insert(db.CellInstArray(mem.cell_index(), db.Trans(db.Point(20000, 20000))))
    top.shapes(metal1).insert(db.Box(0, 0, 1000, 1000))
    top.shapes(metal1).insert(db.Box(5000 if not top_fault else 1050, 0, 6000 if not top_fault else 2050, 1000))
    ly.write(path)


def run(gds, out, boxes):
    cmd = [sys.executable, SCRIPT, "--gds", gds, "--top", "T", "--out", out, "--mp", "1"]
    for name in boxes:
        cmd += ["--black-box", name]
    done = subprocess.run(cmd, capture_output=True, text=True)
    last = (done.stdout.strip().splitlines() or ["(nothing printed)"])[-1]
    return done.returncode, last


def main():
    failures = 0
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as tmp:
        clean, broken = os.path.join(tmp, "clean.gds"), os.path.join(tmp, "broken.gds")
        layout(clean, top_fault=False)
        layout(broken, top_fault=True)
        cases = [
            ("clean top, memory black-boxed", clean, ["MEM"], 0),
            ("clean top, memory kept", clean, [], 1),
            ("Metal1 space broken in the top", broken, ["MEM"], 1),
            ("black box that names no cell", clean, ["NOPE"], 1),
        ]
        for name, gds, boxes, want in cases:
            rc, last = run(gds, os.path.join(tmp, name.replace(" ", "_").replace(",", "")), boxes)
            ok = rc == want
            failures += not ok
            print(f"{'ok  ' if ok else 'MISS'} {name}: exit {rc}, expected {want}: {last}")
    print(f"{len(cases) - failures} of {len(cases)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
