#!/usr/bin/env python3
"""Copy of a netlist with one pin tied or moved, for showing that a gate-level check fails."""

import argparse
import re

HEADER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def plain(name):
    return name.replace("\\", "").strip()


def find_instance(lines, name):
    wanted = plain(name)
    found = []
    for start, line in enumerate(lines):
        match = HEADER.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire") and plain(match.group(2)) == wanted:
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
            found.append((start, end))
    if len(found) != 1:
        raise SystemExit(f"instance {wanted}: found {len(found)} times")
    return found[0]


def pin_span(text, pin):
    match = re.search(r"\.%s\s*\(" % re.escape(pin), text)
    if not match:
        raise SystemExit(f"no pin {pin}")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def connection(lines, instance, pin):
    start, end = find_instance(lines, instance)
    text = "".join(lines[start:end + 1])
    left, right = pin_span(text, pin)
    return text[left:right].strip()


def connect(lines, instance, pin, value):
    start, end = find_instance(lines, instance)
    text = "".join(lines[start:end + 1])
    left, right = pin_span(text, pin)
    old = text[left:right].strip()
    # an escaped name ends at white space
    if value.startswith("\\"):
        value += " "
    lines[start:end + 1] = [text[:left] + value + text[right:]]
    return old


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                        help="drive a pin with a constant such as 1'b0")
    parser.add_argument("--move", nargs=4, metavar=("INSTANCE", "PIN", "FROM_INSTANCE", "FROM_PIN"),
                        help="connect a pin to the net of another instance's pin")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()

    if args.tie:
        instance, pin, value = args.tie
        old = connect(lines, instance, pin, value)
        print(f"{plain(instance)}.{pin}: {old} -> {value}")
    if args.move:
        instance, pin, source, source_pin = args.move
        value = connection(lines, source, source_pin)
        old = connect(lines, instance, pin, value)
        print(f"{plain(instance)}.{pin}: {old} -> {value}, the net of {plain(source)}.{source_pin}")
    if not args.tie and not args.move:
        raise SystemExit("nothing to change: give --tie or --move")

    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
