import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
MACRO_AREA = 1000.0
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_liberty(path, cells):
    text = open(path, encoding="utf-8", errors="replace").read()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        functions = re.findall(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
        inputs = re.findall(r"\bdirection\s*:\s*\"?input\"?", body)
        cells.setdefault(name, {
            "area": float(area.group(1)) if area else 0.0,
            "register": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body)),
            "clock_gate": bool(re.search(r"\bclock_gating_integrated_cell\s*:", body)),
            "buffer": len(functions) == 1 and len(inputs) == 1 and re.fullmatch(r"\s*\(?\s*\w+\s*\)?\s*", functions[0]) is not None,
            "tie": len(inputs) == 0 and any(f.strip() in ("0", "1") for f in functions),
            "macro": area is not None and float(area.group(1)) >= MACRO_AREA,
        })


def read_netlist(path):
    counts = collections.Counter()
    depth = 0
    for line in open(path, encoding="utf-8", errors="replace"):
        stripped = line.strip()
        if stripped.startswith("module "):
            depth += 1
            continue
        if stripped.startswith("endmodule"):
            depth -= 1
            continue
        match = INSTANCE.match(line)
        if depth == 1 and match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="cell counts of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--top", default="")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    cells = {}
    for lib in args.lib:
        read_liberty(lib, cells)
    counts = read_netlist(args.netlist)
    if not counts:
        sys.exit(f"cell_counts: no instances in {args.netlist}")

    groups = collections.Counter()
    area = collections.Counter()
    unknown = []
    for name, count in counts.items():
        info = cells.get(name)
        if info is None:
            kind = "block"
            unknown.append(name)
        elif info["tie"]:
            kind = "tie"
        elif info["buffer"]:
            kind = "buffer"
        elif info["macro"]:
            kind = "macro"
        elif info["clock_gate"]:
            kind = "clock_gate"
        elif info["register"]:
            kind = "register"
        else:
            kind = "gate"
        groups[kind] += count
        area[kind] += count * (info["area"] if info else 0.0)

    total = sum(counts.values())
    logic = total - groups["buffer"] - groups["tie"]
    lines = [
        f"netlist {args.netlist}",
        f"top {args.top}",
        f"cells {total}",
        f"logic_cells {logic}",
        f"registers {groups['register']}",
        f"clock_gates {groups['clock_gate']}",
        f"gates {groups['gate']}",
        f"buffers {groups['buffer']}",
        f"ties {groups['tie']}",
        f"macros {groups['macro']}",
        f"blocks {groups['block']}",
        f"cell_area_um2 {sum(area[k] for k in area if k != 'macro'):.1f}",
        f"macro_area_um2 {area['macro']:.1f}",
        "",
        "cell count area_um2",
    ]
    for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        info = cells.get(name)
        lines.append(f"{name} {count} {count * info['area'] if info else 0.0:.1f}")
    report = "\n".join(lines) + "\n"

    if args.output:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write(report)
    print("\n".join(lines[:13]))
    if unknown:
        print("blocks without Liberty: " + " ".join(sorted(unknown)))


if __name__ == "__main__":
    main()
