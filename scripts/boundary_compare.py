#!/usr/bin/env python3
"""Worst slack at the partitions' pins through the views against flat timing, by mode and corner, with every
pin whose slack differs by more than the given margin. It measures and does not judge; a missing or unread
file stops it."""
import argparse
import pathlib
import sys


def read(path, directions=None):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise SystemExit(f"{path}:{number}: unread line: {line}")
        slacks[words[0]] = tuple(None if word == "-" else float(word) for word in words[2:])
        if directions is not None:
            directions[words[0]] = words[1]
    if not slacks:
        raise SystemExit(f"{path}: no pins")
    return slacks


def port_of(pin):
    """u_part2/now[17] -> now"""
    return pin.split("/")[-1].split("[")[0]


def worst(slacks, column):
    found = [(value[column], pin) for pin, value in slacks.items() if value[column] is not None]
    return min(found) if found else (None, None)


def text(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=0.020, help="in ns")
    args = parser.parse_args()

    print(f"{'mode':8} {'corner':6} {'setup views':>11} {'flat':>7} {'hold views':>10} {'flat':>7}  worst pins (setup, hold)")
    differing = []
    directions = {}
    groups = {}
    for mode in args.modes:
        for corner in args.corners:
            views = read(args.folder / f"views_{mode}_{corner}.txt", directions)
            flat = read(args.folder / f"flat_{mode}_{corner}.txt")
            if set(views) != set(flat):
                raise SystemExit(f"{mode} {corner}: the two runs list different pins")
            row = []
            pins = []
            for column in (0, 1):
                value, pin = worst(views, column)
                row += [value, flat[pin][column] if pin else None]
                pins.append(pin or "-")
            print(f"{mode:8} {corner:6} {text(row[0]):>11} {text(row[1]):>7} {text(row[2]):>10} {text(row[3]):>7}  "
                  f"{pins[0]}, {pins[1]}")
            for pin in sorted(views):
                for column, check in ((0, "setup"), (1, "hold")):
                    seen, true = views[pin][column], flat[pin][column]
                    if (seen is None) != (true is None):
                        differing.append(f"{mode} {corner} {check} {pin}: views {text(seen)}, flat {text(true)}")
                    elif seen is not None and abs(seen - true) > args.margin:
                        differing.append(f"{mode} {corner} {check} {pin}: views {seen:.3f}, flat {true:.3f}, "
                                         f"flat minus views {1000 * (true - seen):+.0f} ps")
                        key = (directions[pin], port_of(pin), check)
                        groups.setdefault(key, []).append((1000 * (true - seen), true, mode, corner))
    print(f"\npins whose slack differs by more than {1000 * args.margin:.0f} ps: {len(differing)}")
    print("by direction, port and check: entries, flat minus views, least flat slack")
    for (direction, port, check), entries in sorted(groups.items()):
        low, high = min(entries), max(entries)
        least = min(entries, key=lambda entry: entry[1])
        modes = sorted({entry[2] for entry in entries})
        print(f"  {direction} {port} {check}: {len(entries)}, {low[0]:+.0f} ps ({low[2]} {low[3]}) to {high[0]:+.0f} ps "
              f"({high[2]} {high[3]}), least {least[1]:.3f} ns ({least[2]} {least[3]}); modes {' '.join(modes)}")
    for line in differing:
        print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
