#!/usr/bin/env python3
"""Report excerpts name no absolute path: paths under the project's root become relative, paths in the build
folder become build/..., and a path outside both stops the excerpt.

A small report.json written here names the partition's report in the build folder (as the top's drc and lvs
notes do), a file under the root, the root itself and a build/ link under the root, beside text with slashes
that are no paths. Every excerpt is then searched for absolute paths, and the search is shown to find one in an
excerpt that holds it.
"""
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
SCRIPT = HERE.parent / "scripts" / "report_excerpt.py"
# a slash that starts a word, as in /data/x, and not one inside it, as in 3/4 or ps/um
ABSOLUTE_PATH = re.compile(r"(?<![\w.~/-])/[^\s()\[\]{}'\",;]+")


def absolute_paths(text):
    return ABSOLUTE_PATH.findall(text)


def write_report(path, notes):
    report = {
        "verdict": "PASS",
        "checks": {
            "drc": {"status": "pass", "seconds": 12.0, "items": [{"name": "rules", "status": "pass"}], "notes": notes},
            "record": {"status": "fail", "items": [{"name": "power_mw", "status": "fail", "text": "37.3 mW, recorded as 35.7 (1/50 over)"}],
                       "figures": {"power_mw": {"value": 37.344, "recorded": True}}},
        },
    }
    path.write_text(json.dumps(report))


def run(report, root, *options):
    done = subprocess.run([sys.executable, str(SCRIPT), str(report), "--run", "test-1", "--root", str(root), *options],
                          capture_output=True, text=True)
    return done.returncode, done.stdout, done.stderr


def main():
    failures = []

    def expect(name, got, wanted):
        print(f"{name}: {got!r}, {'as expected' if got == wanted else 'WRONG, expected ' + repr(wanted)}")
        if got != wanted:
            failures.append(name)

    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch).resolve()
        root = scratch / "project"
        build = scratch / "machine" / "cache" / "level_build"
        (root / "runs").mkdir(parents=True)
        (build / "signoff" / "xcm_part").mkdir(parents=True)
        os.symlink(build, root / "build")
        report = build / "signoff" / "xcm_top" / "report.json"
        report.parent.mkdir(parents=True)
        partition = build / "signoff" / "xcm_part" / "report.json"
        notes = [f"black boxes, not checked inside: xcm_part (passed in {partition})",
                 f"deck taken from {root / 'signoff' / 'xcm_top.toml'}",
                 f"run in {root}",
                 f"linked build folder: {root / 'build' / 'signoff' / 'xcm_top' / 'drc'}",
                 "ratio 3/4 of the budget, 10 ps/um"]
        write_report(report, notes)

        # the build folder by name, as make passes it
        code, text, error = run(report, root, "--build", str(build))
        expect("named build folder: exit", code, 0)
        expect("named build folder: absolute paths", absolute_paths(text), [])
        expect("named build folder: partition's report", "(passed in build/signoff/xcm_part/report.json)" in text, True)
        expect("named build folder: file under the root", "deck taken from signoff/xcm_top.toml" in text, True)
        expect("named build folder: the root itself", "note: run in ." in text, True)
        expect("named build folder: through the link", "linked build folder: build/signoff/xcm_top/drc" in text, True)
        expect("named build folder: slashes that are no paths", "ratio 3/4 of the budget, 10 ps/um" in text, True)
        expect("named build folder: failed item kept", "fail power_mw: 37.3 mW, recorded as 35.7 (1/50 over)" in text, True)

        # the build folder found through the root's build/ link
        code, text, error = run(report, root)
        expect("default build folder: exit", code, 0)
        expect("default build folder: absolute paths", absolute_paths(text), [])

        # a path outside the root and the build folder stops the excerpt
        os.remove(root / "build")
        code, text, error = run(report, root)
        expect("path outside both: exit", code, 1)
        expect("path outside both: message", f"{partition}: an absolute path outside" in error, True)
        expect("path outside both: nothing written", text, "")

        # the search finds the absolute path in an excerpt that holds one
        bad = "      note: black boxes, not checked inside: xcm_part (passed in /data/level_build/signoff/xcm_part/report.json)\n"
        expect("excerpt with an absolute path: found", absolute_paths(bad), ["/data/level_build/signoff/xcm_part/report.json"])
    print("report excerpt test " + ("fails" if failures else "passes"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
