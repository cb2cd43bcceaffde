#!/usr/bin/env python3
"""A short text excerpt of a sign-off report.json: the verdict, each check with its status, items and time,
its notes and failed items, and the figures that runs/signoff.csv records.

    python3 scripts/report_excerpt.py build/signoff/xcm_part/report.json --run signoff-3 > runs/signoff-3/xcm_part.txt
"""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="the run record that the excerpt belongs to")
    args = parser.parse_args()
    try:
        report = json.loads(args.report.read_text())
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"report excerpt: {args.report}: {error}", file=sys.stderr)
        return 1
    print(f"# Excerpt of sign-off's report.json of run {args.run}, written by scripts/report_excerpt.py")
    print(f"verdict: {verdict}")
    recorded = {}
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        seconds = check.get("seconds")
        timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
        print(f"{check.get('status', '?'):5} {name:12} {passed} of {len(items)} items passed{timing}")
        for item in items:
            if item.get("status") not in ("pass", None):
                print(f"      {item.get('status')} {item.get('name')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"      note: {note}")
        for figure, about in check.get("figures", {}).items():
            if isinstance(about, dict) and about.get("recorded"):
                recorded[figure] = about.get("value")
    print("recorded figures: " + " ".join(f"{name}={value:.6g}" if isinstance(value, (int, float)) else f"{name}={value}"
                                          for name, value in sorted(recorded.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
