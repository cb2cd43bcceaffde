#!/usr/bin/env python3
"""The drop margin check passes runs within the limit at 1.25 times the heavier power, and fails one beyond it or
without figures."""
import json
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
SCRIPT = HERE.parent / "scripts" / "ir_margin.py"


def make_run(folder, power, drop, ir_status="pass"):
    folder.mkdir(parents=True)
    report = {"figures": {"power_mw": power, "ir_drop_pct": drop},
              "checks": {"power": {"status": "pass"}, "ir": {"status": ir_status}}}
    if drop is None:
        del report["figures"]["ir_drop_pct"]
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def check(limits, *runs):
    return subprocess.run([sys.executable, str(SCRIPT), "--limits", str(limits), *map(str, runs)],
                          capture_output=True, text=True).returncode


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        root = pathlib.Path(scratch)
        limits = root / "limits.toml"
        limits.write_text("[limits]\nir_drop_pct = 1.0\n")
        light = make_run(root / "light", 15.0, 0.5)
        heavy = make_run(root / "heavy", 20.0, 0.75)
        lighter = make_run(root / "lighter", 10.0, 0.7)
        over = make_run(root / "over", 30.0, 0.85)
        missing = make_run(root / "missing", 30.0, None)
        skipped = make_run(root / "skipped", 30.0, 0.1, ir_status="not run")
        cases = [
            ("both runs within the limit at 1.25 times", check(limits, light, heavy), 0),
            ("one run beyond the limit at 1.25 times", check(limits, heavy, over), 1),
            ("the lighter run beyond the limit at 1.25 times the heavier power", check(limits, lighter, heavy), 1),
            ("a run without its drop figure", check(limits, missing), 1),
            ("a run whose drop check did not run", check(limits, skipped), 1),
            ("a folder without a report", check(limits, root / "none"), 1),
        ]
        for name, got, expected in cases:
            verdict = "as expected" if got == expected else "WRONG"
            print(f"{name}: exit {got}, {verdict}")
            if got != expected:
                failures.append(name)
    if failures:
        print("drop margin check test fails")
        return 1
    print("drop margin check test passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
