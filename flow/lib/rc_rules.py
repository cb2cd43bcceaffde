#!/usr/bin/env python3
"""Extraction rules for a corner: the flow's rules with the kit's corner spread applied entry by entry."""

import argparse
import re
import sys

ROW = re.compile(r"^\s*[-+0-9.eE]+(\s+[-+0-9.eE]+){3}\s*$")


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def tables(lines):
    """Row indices of each table, keyed by the header line that opens it."""
    found = {}
    header = None
    for index, line in enumerate(lines):
        if ROW.match(line):
            found.setdefault(header, []).append(index)
        else:
            header = line.strip()
    return found


def values(line):
    return [float(word) for word in line.split()]


def derive(base, nominal, corner):
    if not (len(base) == len(nominal) == len(corner)):
        raise SystemExit("the three rule files differ in length")
    for index, (a, b, c) in enumerate(zip(base, nominal, corner)):
        kinds = [bool(ROW.match(line)) for line in (a, b, c)]
        if len(set(kinds)) != 1:
            raise SystemExit(f"line {index + 1}: a table row in one file and not in another")
        if not kinds[0] and (a.split()[:3] != b.split()[:3] or a.split()[:3] != c.split()[:3]):
            raise SystemExit(f"line {index + 1}: the tables differ ('{a.strip()}', '{b.strip()}', '{c.strip()}')")

    # columns after the spacing: coupling, ground and resistance
    out = list(base)
    spread = {column: [] for column in (1, 2, 3)}
    for header, rows in tables(base).items():
        ratios = {column: [] for column in (1, 2, 3)}
        for index in rows:
            low, high = values(nominal[index]), values(corner[index])
            for column in (1, 2, 3):
                if low[column] > 0:
                    ratios[column].append(high[column] / low[column])
        for column in (1, 2, 3):
            spread[column].extend(ratios[column])
        for index in rows:
            row = values(base[index])
            low, high = values(nominal[index]), values(corner[index])
            for column in (1, 2, 3):
                if low[column] > 0:
                    factor = high[column] / low[column]
                elif ratios[column]:
                    factor = sum(ratios[column]) / len(ratios[column])
                else:
                    factor = None
                if factor is None and row[column] != 0:
                    raise SystemExit(f"line {index + 1}: no corner ratio for a value of the flow's rules")
                if factor is not None:
                    row[column] *= factor
            out[index] = " ".join(f"{value:g}" for value in row)
    means = {column: sum(found) / len(found) for column, found in spread.items() if found}
    return out, means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the rules that the flow extracts with")
    parser.add_argument("nominal", help="the kit's nominal rules of the corner set")
    parser.add_argument("corner", help="the kit's rules of the corner wanted")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines, means = derive(read(args.base), read(args.nominal), read(args.corner))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    names = {1: "coupling", 2: "ground", 3: "resistance"}
    print(", ".join(f"{names[column]} x{mean:.3f}" for column, mean in sorted(means.items())), file=sys.stderr)


if __name__ == "__main__":
    main()
