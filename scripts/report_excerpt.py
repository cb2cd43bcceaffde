#!/usr/bin/env python3
"""A short text excerpt of a sign-off report.json: the verdict, each check with its status, items and time,
its notes and failed items, and the figures that runs/signoff.csv records.

    python3 scripts/report_excerpt.py build/signoff/xcm_part/report.json --run signoff-3 > runs/signoff-3/xcm_part.txt

Paths in the excerpt are given relative to the project's root (--root, the current folder by default), and
paths in the build folder (--build, build/ under the root by default, also where build/ is a link) as build/...
An absolute path that lies in neither stops the script, so no excerpt names a folder of the build machine.
"""
import argparse
import json
import os
import pathlib
import re
import sys

ABSOLUTE_PATH = re.compile(r"(?<![\w.~/-])/[^\s()\[\]{}'\",;]+")


class ExcerptError(Exception):
    pass


def absolute_paths(text):
    return ABSOLUTE_PATH.findall(text)


def prefixes(folder):
    """The folder as given and as resolved, each with a trailing slash, longest first."""
    absolute = os.path.abspath(folder)
    forms = {absolute, os.path.realpath(absolute)}
    return sorted((form.rstrip("/") + "/" for form in forms), key=len, reverse=True)


def relative_paths(text, root, build):
    """text with each absolute path under build written as build/... and each under root relative to it."""
    rules = [(prefix, "build/") for prefix in prefixes(build)] + [(prefix, "") for prefix in prefixes(root)]
    rules.sort(key=lambda rule: len(rule[0]), reverse=True)

    def rewrite(match):
        path = match.group(0)
        for prefix, replacement in rules:
            if (path + "/").startswith(prefix):
                return (replacement + path[len(prefix):]).rstrip("/") or "."
        raise ExcerptError(f"{path}: an absolute path outside the project's root and the build folder")

    return ABSOLUTE_PATH.sub(rewrite, text)


def excerpt(report, run):
    checks = report["checks"]
    verdict = report["verdict"]
    lines = [f"# Excerpt of sign-off's report.json of run {run}, written by scripts/report_excerpt.py",
             f"verdict: {verdict}"]
    recorded = {}
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        seconds = check.get("seconds")
        timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
        lines.append(f"{check.get('status', '?'):5} {name:12} {passed} of {len(items)} items passed{timing}")
        for item in items:
            if item.get("status") not in ("pass", None):
                lines.append(f"      {item.get('status')} {item.get('name')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"      note: {note}")
        for figure, about in check.get("figures", {}).items():
            if isinstance(about, dict) and about.get("recorded"):
                recorded[figure] = about.get("value")
    lines.append("recorded figures: " + " ".join(f"{name}={value:.6g}" if isinstance(value, (int, float)) else f"{name}={value}"
                                                for name, value in sorted(recorded.items())))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="the run record that the excerpt belongs to")
    parser.add_argument("--root", default=".", help="the project's root, which paths are given relative to")
    parser.add_argument("--build", help="the build folder that the report came from (default: build/ under the root)")
    args = parser.parse_args()
    build = args.build or os.path.join(args.root, "build")
    try:
        text = relative_paths(excerpt(json.loads(args.report.read_text()), args.run), args.root, build)
    except (OSError, ValueError, KeyError) as error:
        print(f"report excerpt: {args.report}: {error}", file=sys.stderr)
        return 1
    except ExcerptError as error:
        print(f"report excerpt: {args.report}: {error}; name its folder with --root or --build", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
