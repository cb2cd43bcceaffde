#!/usr/bin/env python3
"""Per-macro verdicts of the gate-level BIST run, read from the lines that the testbench prints."""

import argparse
import re
import sys

MACRO = re.compile(r"^macro (\d+), partition (\d+) memory (\d+): tested ([01]) failed ([01])\s*$")
BENCH = re.compile(r"^(GATES|BENCH) (PASS|FAIL)\b.*|^FIGURE \S+ \S+|^ERROR\b.*|^%?(Error|Fatal)\b.*")
MEMORIES_PER_PARTITION = 7
PARTITIONS = 4

# memory numbers of the interface's BIST_SELECT, and where each sits in the partition's netlist
MEMORIES = [
    ("table, way 0 slot 0", "u_table.g_slot[0].u_sram.u_macro"),
    ("table, way 0 slot 1", "u_table.g_slot[1].u_sram.u_macro"),
    ("table, way 1 slot 0", "u_table.g_slot[2].u_sram.u_macro"),
    ("table, way 1 slot 1", "u_table.g_slot[3].u_sram.u_macro"),
    ("handle state", "u_state.g_memory.u_sram.u_macro"),
    ("heap level 7", "u_heap.u_memory.u_level7.u_macro"),
    ("heap level 8", "u_heap.u_memory.u_level8.u_macro"),
]


def masters(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)", line)
            if match:
                found[match.group(2)] = match.group(1)
    return found


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"BIST log not readable: {error}")
    runs, excerpt = [], []
    for line in lines:
        match = MACRO.match(line)
        if match:
            index, partition, memory, tested, failed = (int(value) for value in match.groups())
            if index == 0 or not runs:
                runs.append({})
            if index in runs[-1] or index != partition * MEMORIES_PER_PARTITION + memory:
                raise SystemExit(f"{path}: macro line out of order: {line}")
            runs[-1][index] = (partition, memory, tested, failed)
            excerpt.append(line)
        elif BENCH.match(line):
            excerpt.append(line)
    return lines, runs, excerpt


def verdict(tested, failed):
    if not tested:
        return "not tested"
    return "FAILED" if failed else "good"


def judge(name, target, path, status, expect_failed, instances, stuck=None):
    lines, runs, excerpt = read_log(path)
    passed_line = any(line.startswith("GATES PASS") for line in lines)
    fail_line = any(re.match(r"^(GATES|BENCH) FAIL", line) for line in lines)
    out = [f"{name}: make {target}, exit {status}, log {path}", "", "lines the testbench printed:"]
    out += [f"  {line}" for line in excerpt] or ["  none"]
    problems = []
    if not runs:
        problems.append("the log holds no per-macro result")
    for number, run in enumerate(runs, 1):
        if len(run) != PARTITIONS * MEMORIES_PER_PARTITION:
            problems.append(f"run {number}: {len(run)} macros reported, {PARTITIONS * MEMORIES_PER_PARTITION} expected")
        title = f"per macro, run {number} of the log" if len(runs) > 1 else "per macro"
        if number == 2 and stuck is not None:
            title += f", with a read data bit held stuck in macros {' and '.join(str(index) for index in stuck)}"
        out += ["", title + ":",
                f"  {'macro':>5}  {'partition':>9}  {'memory':>6}  {'what':<20} {'tested':>6} {'failed':>6}  "
                f"{'verdict':<10} instance"]
        for index in sorted(run):
            partition, memory, tested, failed = run[index]
            what, instance = MEMORIES[memory]
            master = instances.get(instance)
            if master is None:
                master = "not in the netlist"
                problems.append(f"run {number}: macro {index} ({instance}) is not in the partition's netlist")
            out.append(f"  {index:>5}  {partition:>9}  {memory:>6}  {what:<20} {tested:>6} {failed:>6}  "
                       f"{verdict(tested, failed):<10} u_part{partition}/{instance} ({master})")
        bad = sorted(index for index, (_, _, tested, failed) in run.items() if failed or not tested)
        if expect_failed is None:
            if number == 1 and bad:
                problems.append(f"run {number}: macros {bad} not good")
            elif number == 2 and stuck is not None and bad != sorted(stuck):
                problems.append(f"run {number}, with stuck bits: macros {bad} read failed or untested, "
                                f"{sorted(stuck)} expected")
        else:
            wrong = sorted(set(bad) ^ set(expect_failed))
            if wrong:
                problems.append(f"run {number}: macros {bad} read failed or untested, {sorted(expect_failed)} expected")
    if expect_failed is None and stuck is not None and len(runs) != 2:
        problems.append(f"{len(runs)} runs in the log, a clean one and one with stuck bits expected")
    if expect_failed is None and (status != 0 or not passed_line or fail_line):
        problems.append("the testbench did not pass")
    out += [""] + [f"problem: {item}" for item in problems]
    out.append(f"{name}: {'PASS' if not problems else 'FAIL'}")
    return out, not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit", type=int, required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--fault-target")
    parser.add_argument("--fault-log")
    parser.add_argument("--fault-exit", type=int)
    parser.add_argument("--fault-macros", default="", help="macro numbers that must read failed, by spaces")
    parser.add_argument("--stuck-macros", help="macro numbers that must read failed in the log's second run, "
                        "in which the testbench holds a read data bit stuck, by spaces")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    instances = masters(args.part_netlist)
    stuck = None if args.stuck_macros is None else [int(word) for word in args.stuck_macros.split()]
    text, good = judge("BIST on the final netlists", args.target, args.log, args.exit, None, instances, stuck)
    text.append("")
    if args.fault_target:
        expected = [int(word) for word in args.fault_macros.split()]
        if not expected:
            raise SystemExit("a faulty-memory run needs the macros that must read failed (HANDOFF_BIST_FAULT_MACROS)")
        found, fault_good = judge("BIST with a faulty memory", args.fault_target, args.fault_log, args.fault_exit,
                                  expected, instances)
        text += found
        good = good and fault_good
    else:
        text.append("BIST with another faulty memory: none named (HANDOFF_BIST_FAULT_TARGET)")
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if not good:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
