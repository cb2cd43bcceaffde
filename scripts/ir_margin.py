#!/usr/bin/env python3
"""Holds the static drop at 1.25 times the power of the heavier workload to the specification's limit.

Each run folder is a sign-off run that measured power and drop on one workload (the sustained
workload, concurrent BIST). The static drop of a resistive grid grows in proportion to the current
drawn, so the drop at 1.25 times a run's power is 1.25 times that run's drop. The larger of the runs'
drops is taken, since the two workloads draw their current in different places.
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

    for folder, power, drop in measured:
        print(f"{folder}: power {power:.2f} mW, drop {drop:.3f}%")
    folder, power, drop = max(measured, key=lambda run: run[2])
    scaled = SCALE * drop
    print(f"largest drop, {folder}: at {SCALE} times {power:.2f} mW it is {scaled:.3f}%, limit {limit}%")
    if scaled > limit:
        print("drop margin fails")
        return 1
    print("drop margin passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
