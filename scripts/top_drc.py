#!/usr/bin/env python3
"""The kit's DRC deck, in its deep (hierarchical) mode, on a GDS whose named memory cells are taken out.

This stands in for the sign-off command's drc check of the top level, which keeps the kit's SRAM layouts
inside the partition's GDS and runs the deck flat on the result; there every rule file but the wells one
stops with std::bad_alloc (see signoff/pending). Like that check at the partition level, this script takes
the kit's memories out as black boxes and allows no marker. Density is left out, as the check leaves it out.

    scripts/top_drc.py --gds build/xcm_top/final.gds --top xcm_top \
        --black-box RM_IHPSG13_1P_256x64_c2_bm_bist --black-box ... --out build/top_drc --mp 4

Exit 0 only when the deck ran to its end in every part, wrote at least one report database, and no database
holds a marker. Anything else (a missing deck or input, an error in a log, a report that can't be read, a
marker) exits 1, with the reason on the last line.
"""
import argparse
import glob
import os
import subprocess
import sys
import xml.etree.ElementTree as ET


def fail(msg):
    print(f"top drc: FAIL: {msg}")
    sys.exit(1)


def black_box(gds_in, gds_out, top, names):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_in)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"no cell {top} in {gds_in}")
    found = {}
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in {gds_in}; a black box must name a cell of the layout")
        found[name] = cell.cell_index()
    # count each named cell's placements before taking it out, for the summary
    placed = {name: 0 for name in names}
    counts = {top_cell.cell_index(): 1}
    for index in layout.each_cell_top_down():
        n = counts.get(index, 0)
        if not n:
            continue
        for inst in layout.cell(index).each_inst():
            counts[inst.cell_index] = counts.get(inst.cell_index, 0) + n * inst.size()
    for name, index in found.items():
        placed[name] = counts.get(index, 0)
    for name, index in found.items():
        layout.prune_cell(index, -1)
    layout.write(gds_out)
    return placed


def markers(path):
    """Marker count of each category in one report database."""
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as err:
        fail(f"{path} can't be read: {err}")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    found = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "?").strip().strip("'")
        found[category] = found.get(category, 0) + 1
    return found


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--gds", required=True)
    ap.add_argument("--top", required=True)
    ap.add_argument("--black-box", action="append", default=[], help="a cell to take out, with all below it")
    ap.add_argument("--out", required=True, help="folder for the reduced GDS, the deck's logs and reports")
    ap.add_argument("--mp", type=int, default=1, help="parts of the deck that run side by side")
    ap.add_argument("--python", default=os.environ.get("PYTHON_EXE", sys.executable))
    args = ap.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    runner = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    if not os.path.isfile(runner):
        fail(f"the kit's DRC runner is missing: {runner}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")

    os.makedirs(args.out, exist_ok=True)
    for old in glob.glob(os.path.join(args.out, "run", "*")):
        if os.path.isfile(old):
            os.remove(old)
    reduced = os.path.join(args.out, "checked.gds")
    placed = black_box(args.gds, reduced, args.top, args.black_box)
    for name, n in placed.items():
        print(f"black box {name}: {n} placements taken out")

    run_dir = os.path.join(args.out, "run")
    cmd = [args.python, runner, f"--path={reduced}", f"--topcell={args.top}", "--run_mode=deep",
           f"--mp={args.mp}", f"--run_dir={run_dir}", "--no_density"]
    print("running:", " ".join(cmd))
    with open(os.path.join(args.out, "deck.log"), "w") as log:
        result = subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT)
    # the merged database where the runner writes one, else every part's
    reports = sorted(glob.glob(os.path.join(run_dir, "*_full.lyrdb"))) or sorted(glob.glob(os.path.join(run_dir, "*.lyrdb")))
    total = {}
    for path in reports:
        for category, n in markers(path).items():
            total[category] = total.get(category, 0) + n
        print(f"read {os.path.basename(path)}")
    for category, n in sorted(total.items()):
        print(f"  {category}: {n}")
    if total:
        fail(f"{sum(total.values())} markers of {len(total)} rules")
    logs = sorted(glob.glob(os.path.join(run_dir, "*.log"))) + [os.path.join(args.out, "deck.log")]
    for path in logs:
        with open(path, errors="replace") as handle:
            for line in handle:
                if "ERROR" in line or "Traceback" in line:
                    fail(f"{os.path.basename(path)}: {line.strip()[:200]}")
    if result.returncode != 0:
        fail(f"the kit's runner exited with {result.returncode}; see {args.out}/deck.log")
    if not reports:
        fail(f"no report database in {run_dir}")
    print(f"top drc: PASS: no marker in {len(reports)} report database(s) (deep mode, density left out)")


if __name__ == "__main__":
    main()
