#!/usr/bin/env python3
"""Compares the endpoint slacks of the written constraints with those of the project's own, mode by mode and
corner by corner; any difference fails."""

import argparse
import sys

SIDES = (("max", "setup"), ("min", "hold"))


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            corner, side, group, pin, slack = words
            slacks.setdefault((corner, side), {})[(group, pin)] = float(slack)
    if not slacks:
        raise SystemExit(f"{path}: no endpoint")
    return slacks


def worst(values):
    return f"{min(values.values()):.4f}" if values else "none"


def compare(level, mode, written_path, source_path, moved_word="DIFFERS"):
    written, source = read(written_path), read(source_path)
    rows, differences = [], []
    corners = sorted({corner for corner, _ in written} | {corner for corner, _ in source}, key=lambda c: (c != "slow", c))
    for corner in corners:
        row = [level, mode, corner]
        changed = 0
        largest = 0.0
        for side, name in SIDES:
            ours, theirs = written.get((corner, side), {}), source.get((corner, side), {})
            row += [worst(ours), worst(theirs), str(len(ours)), str(len(theirs))]
            keys = set(ours) | set(theirs)
            moved = sorted(key for key in keys if ours.get(key) != theirs.get(key))
            changed += len(moved)
            largest = max([largest] + [abs(ours[key] - theirs[key]) for key in moved if key in ours and key in theirs])
            for key in moved[:3]:
                differences.append(f"{level} {mode} {corner} {name}: {key[1]} ({key[0]}) "
                                   f"written {ours.get(key, 'untimed')}, source {theirs.get(key, 'untimed')}")
        row += [str(changed), f"{largest * 1000:.1f}", "same" if changed == 0 else moved_word]
        rows.append(row)
    return rows, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", metavar="LEVEL:MODE:WRITTEN:SOURCE")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--measure", action="store_true", help="report differences without failing on them")
    args = parser.parse_args()

    header = ["level", "mode", "corner", "setup written", "setup source", "endpoints written", "endpoints source",
              "hold written", "hold source", "endpoints written", "endpoints source", "endpoints differing",
              "largest difference (ps)", "verdict"]
    rows, differences = [], []
    for pair in args.pairs:
        level, mode, written, source = pair.split(":")
        found_rows, found = compare(level, mode, written, source, "moved" if args.measure else "DIFFERS")
        rows += found_rows
        differences += found
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.append("")
    lines.append("worst slack in ns over every endpoint of every path group; an endpoint is a path group and pin")
    failed = [row for row in rows if row[-1] != "same"]
    if args.measure:
        lines.append(f"{len(rows) - len(failed)} of {len(rows)} mode and corner pairs the same; measured, not judged")
    else:
        lines.append(f"{len(rows) - len(failed)} of {len(rows)} mode and corner pairs the same"
                     + (f", {len(failed)} differ" if failed else ""))
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    if failed and not args.measure:
        for item in differences[:20]:
            print(item, file=sys.stderr)
        raise SystemExit(f"the written constraints differ from the project's in {len(failed)} mode and corner pairs")


if __name__ == "__main__":
    main()
