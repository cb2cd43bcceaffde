#!/usr/bin/env python3
"""The flat timing table passes clean reports and fails negative slack, a missing report or an unread line."""
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
SCRIPT = HERE.parent / "scripts" / "flat_summary.py"
CLEAN = "mode {mode}\ncorner {corner}\nsetup_wns 0.5\nsetup_tns 0.0\nhold_wns {hold}\nhold_tns 0.0\n" \
        "latency clk top registers 10 min 1.0 max 1.2 mean 1.1 spread 0.2\n"


def summary(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--modes", "func", "shift",
                           "--corners", "slow", "fast"], capture_output=True, text=True).returncode


def write(folder, hold=0.1, skip=None, extra=""):
    folder.mkdir()
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            if (mode, corner) == skip:
                continue
            text = CLEAN.format(mode=mode, corner=corner, hold=hold if (mode, corner) == ("shift", "fast") else 0.1)
            (folder / f"{mode}_{corner}.rpt").write_text(text + extra)
    return folder


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        root = pathlib.Path(scratch)
        cases = [
            ("clean reports", summary(write(root / "clean")), 0),
            ("negative hold in one mode and corner", summary(write(root / "hold", hold=-0.01)), 1),
            ("a missing report", summary(write(root / "missing", skip=("func", "fast"))), 1),
            ("an unread line", summary(write(root / "unread", extra="something else here\n")), 1),
        ]
        for name, got, expected in cases:
            print(f"{name}: exit {got}, {'as expected' if got == expected else 'WRONG'}")
            if got != expected:
                failures.append(name)
    print("flat timing table test " + ("fails" if failures else "passes"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
