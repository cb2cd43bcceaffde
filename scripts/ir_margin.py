#!/usr/bin/env python3
"""Holds the static drop at 1.25 times the power of the heavier workload to the specification's limit.

Each run folder is a sign-off run that measured power and drop on one workload (the sustained
workload, concurrent BIST). The static drop of a resistive grid grows in proportion to the current
drawn, so a run's drop at 1.25 times the heavier power is its drop times 1.25 times the heavier
power over its own. Each run is scaled so, since the two workloads draw their current in different
places, and the largest result is held to the limit.
"""
import argparse
import json
import pathlib
import sys
import tomllib

SCALE = 1.25


def run_figures(folder):
    report = folder / "report.json"
    if not report.exists():
        raise ValueError(f"{report}: missing")
    data = json.loads(report.read_text())
    figures = data.get("figures", {})
    for name in ("power_mw", "ir_drop_pct"):
        if not isinstance(figures.get(name), (int, float)):
            raise ValueError(f"{report}: no figure {name}")
    checks = data.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status not in ("pass", "fail"):
            raise ValueError(f"{report}: check {name} did not run ({status})")
    return figures["power_mw"], figures["ir_drop_pct"]


def limit_of(limits_path):
    limits = tomllib.loads(pathlib.Path(limits_path).read_text())
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ValueError(f"{limits_path}: no [limits] ir_drop_pct")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True, help="the level's locked limits file")
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="sign-off run folders, one per workload")
    args = parser.parse_args()

    try:
        limit = limit_of(args.limits)
        measured = [(folder, *run_figures(folder)) for folder in args.runs]
    except (ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"drop margin: {error}")
        return 1

    heavier = max(power for _, power, _ in measured)
    if heavier <= 0:
        print("drop margin: no run drew any power")
        return 1
    scaled_runs = []
    for folder, power, drop in measured:
        if power <= 0:
            print(f"drop margin: {folder}: power {power} mW")
            return 1
        scaled_runs.append((SCALE * heavier / power * drop, folder))
        print(f"{folder}: power {power:.2f} mW, drop {drop:.3f}%, at {SCALE} times {heavier:.2f} mW "
              f"{scaled_runs[-1][0]:.3f}%")
    scaled, folder = max(scaled_runs)
    print(f"largest drop at {SCALE} times the heavier power ({heavier:.2f} mW): {scaled:.3f}%, "
          f"from {folder}'s distribution, limit {limit}%")
    if scaled > limit:
        print("drop margin fails")
        return 1
    print("drop margin passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
