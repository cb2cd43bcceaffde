#!/usr/bin/env python3
"""Lists the hand-off's files with their sizes and checksums."""

import argparse
import hashlib
import os

KINDS = [
    (".gds", "layout, with the cells' and memories' own layouts"),
    (".lef", "abstract"),
    ("_pg.v", "netlist with supply pins and connections, for LVS"),
    (".v", "final netlist"),
    ("_slow.lib", "timing view, slow corner (1.08 V, 125 C)"),
    ("_typ.lib", "timing view, typical corner (1.20 V, 25 C)"),
    ("_fast.lib", "timing view, fast corner (1.32 V, -40 C)"),
    ("_max.spef", "parasitics, maximum RC, for the slow corner"),
    ("_min.spef", "parasitics, minimum RC, for the fast corner"),
    ("_scan.txt", "scan chains in shift order"),
    ("_scan.def", "scan chains as DEF SCANCHAINS"),
    (".sdc", "constraints of one mode"),
    ("_floorplan.txt", "outline, blocks, keep-outs and pins by side and layer"),
]


def describe(name):
    for suffix, text in KINDS:
        if name.endswith(suffix):
            if suffix == ".sdc":
                return f"constraints, mode {name.rsplit('_', 1)[1][:-4]}"
            return text
    return ""


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = ["file  bytes  sha256 (first 16)  contents"]
    for level in args.levels:
        for name in sorted(os.listdir(os.path.join(args.folder, level))):
            path = os.path.join(args.folder, level, name)
            lines.append(f"{level}/{name}  {os.path.getsize(path)}  {digest(path)}  {describe(name)}")
    lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
