#!/usr/bin/env python3
"""Checks that a written SDC stands alone, and puts a note of its origin at its head."""

import argparse
import re
import sys

# braces hold resolved object names, which may contain '$', '/' and brackets
BRACED = re.compile(r"\{[^{}]*\}")
REFUSED = [
    (re.compile(r"^\s*(source|read_sdc|include|package|load)\b"), "reads another file"),
    (re.compile(r"\$"), "uses a variable"),
    (re.compile(r"\[\s*(expr|info|file|set|at_mean_arrival|mean_clock_arrival|clock_arrival\S*)\b"),
     "computes a value"),
    (re.compile(r"(^|[\s\"])(/|~)[A-Za-z0-9_.]"), "names a path"),
    (re.compile(r"\.(tcl|sdc)\b"), "names a script"),
    (re.compile(r"^\s*(proc|namespace|if|foreach|for|while)\b"), "holds Tcl control"),
    (re.compile(r"\s-library\s"), "names the library of one corner"),
]
# The timer writes the first corner's library into each driving cell, which a session of another corner
# refuses; the project's constraints name none, so the cell is left to the session's library.
DRIVER_LIBRARY = re.compile(r"^(set_driving_cell) -library \S+ ")


def problems(lines):
    found = []
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        bare = line
        while BRACED.search(bare):
            bare = BRACED.sub("NAME", bare)
        for pattern, reason in REFUSED:
            if pattern.search(bare):
                found.append(f"line {number} {reason}: {line.strip()[:120]}")
                break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--note", required=True)
    args = parser.parse_args()

    with open(args.sdc) as handle:
        lines = handle.read().split("\n")
    lines = [DRIVER_LIBRARY.sub(r"\1 ", line) for line in lines]
    found = problems(lines)
    if not any(line.startswith("create_clock ") for line in lines):
        found.append("no clock is created")
    if found:
        for item in found[:20]:
            print(f"{args.sdc}: {item}", file=sys.stderr)
        raise SystemExit(f"{args.sdc}: {len(found)} lines do not stand alone")
    with open(args.output, "w") as handle:
        handle.write(f"# {args.note}\n# written by make handoff; plain values and object names only\n")
        handle.write("\n".join(lines))
    commands = sum(1 for line in lines if line and not line.startswith("#") and not line.startswith(" "))
    print(f"{args.output}: {commands} commands, nothing sourced")


if __name__ == "__main__":
    main()
