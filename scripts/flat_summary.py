#!/usr/bin/env python3
"""Table of the flat timing runs; fails on a missing or unread report, or on negative slack."""
import argparse
import pathlib
import sys


def read(path):
    figures = {"latency": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "latency":
            figures["latency"].append(words[1:])
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise ValueError(f"{path}: unread line: {line}")
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        if key not in figures:
            raise ValueError(f"{path}: no {key}")
        figures[key] = float(figures[key])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failed = []
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'TNS':>9} {'hold WNS':>9} {'TNS':>9}")
    latency_lines = []
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / f"{mode}_{corner}.rpt"
            if not path.exists():
                print(f"{mode:8} {corner:6} no report")
                failed.append(f"{mode} {corner}: no report")
                continue
            try:
                figures = read(path)
            except ValueError as error:
                print(error)
                failed.append(str(error))
                continue
            print(f"{mode:8} {corner:6} {figures['setup_wns']:10.3f} {figures['setup_tns']:9.3f} "
                  f"{figures['hold_wns']:9.3f} {figures['hold_tns']:9.3f}")
            if figures["setup_wns"] < 0 or figures["hold_wns"] < 0:
                failed.append(f"{mode} {corner}: negative slack")
            if mode == args.modes[0]:
                for entry in figures["latency"]:
                    latency_lines.append(f"{corner:6} " + " ".join(entry))
    if latency_lines:
        print("\nclock arrival at registers, by level (ns), mode " + args.modes[0])
        print("\n".join(latency_lines))
    if failed:
        print("\nflat timing fails:\n  " + "\n  ".join(failed))
        return 1
    print("\nflat timing passes in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
