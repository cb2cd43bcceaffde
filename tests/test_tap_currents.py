#!/usr/bin/env python3
import json
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
SCRIPT = HERE.parent / "scripts" / "tap_currents.py"

TECH_LEF = """LAYER TopMetal2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 16 ;
END TopMetal2
"""


# a die with one VDD and one VSS tap on the south edge, each 10 um wide
def def_text():
    pins = []
    for net, use, x in (("VDD", "POWER", 100000), ("VSS", "GROUND", 140000)):
        pins.append(f"- {net} + NET {net} + DIRECTION INOUT + USE {use}\n  + PORT\n"
                    f"    + LAYER TopMetal2 ( -5000 -8000 ) ( 5000 8000 )\n    + FIXED ( {x} 8000 ) N ;")
    return ("VERSION 5.8 ;\nDESIGN test ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 400000 300000 ) ;\n"
            f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\nEND DESIGN\n")


# a run with the segments of each tap's tab, in amperes
def make_run(folder, power, vdd_amps, vss_amps, ir_status="pass", vss_x=140.0):
    (folder / "ir").mkdir(parents=True)
    report = {"figures": {"power_mw": power}, "checks": {"ir": {"status": ir_status}}}
    (folder / "report.json").write_text(json.dumps(report))
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
    for net, x, amps in (("VDD", 100.0, vdd_amps), ("VSS", vss_x, vss_amps)):
        rows = [f"TopMetal2,{x:.4f},8.0000,TopMetal2,{x:.4f},27.0000,{amps:.3e}",
                f"TopMetal2,{x:.4f},27.0000,TopMetal2,{x + 40:.4f},27.0000,{amps / 2:.3e}",
                f"Metal1,{x:.4f},8.0000,Metal1,{x + 1:.4f},8.0000,1.0e+00"]
        (folder / "ir" / f"{net}.current.csv").write_text(header + "\n".join(rows) + "\n")
    return folder


def check(root, *runs):
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(root / "test.def"), "--tech-lef",
                           str(root / "tech.lef"), *map(str, runs)], capture_output=True, text=True).returncode


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        root = pathlib.Path(scratch)
        (root / "test.def").write_text(def_text())
        (root / "tech.lef").write_text(TECH_LEF)
        light = make_run(root / "light", 100.0, 0.03, 0.03)
        heavy = make_run(root / "heavy", 120.0, 0.04, 0.04)
        # 0.128 A at 1.25 times its own power is 160 mA, the 10 um tab's limit; 0.13 A is past it
        edge = make_run(root / "edge", 100.0, 0.128, 0.01)
        over = make_run(root / "over", 100.0, 0.01, 0.13)
        scaled_over = make_run(root / "scaled_over", 60.0, 0.07, 0.01)
        elsewhere = make_run(root / "elsewhere", 100.0, 0.01, 0.01, vss_x=300.0)
        skipped = make_run(root / "skipped", 100.0, 0.01, 0.01, ir_status="not run")
        cases = [
            ("both runs within the tabs' width", check(root, light, heavy), 0),
            ("a tap at its tab's limit", check(root, edge), 0),
            ("a tap beyond its tab's limit", check(root, over), 1),
            ("the lighter run beyond the limit at 1.25 times the heavier power", check(root, scaled_over, heavy), 1),
            ("a tap without a segment in the run", check(root, elsewhere), 1),
            ("a run whose drop check did not run", check(root, skipped), 1),
            ("a folder without a report", check(root, root / "none"), 1),
        ]
        for name, got, expected in cases:
            verdict = "as expected" if got == expected else "WRONG"
            print(f"{name}: exit {got}, {verdict}")
            if got != expected:
                failures.append(name)
    if failures:
        print("tap current check test fails")
        return 1
    print("tap current check test passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
