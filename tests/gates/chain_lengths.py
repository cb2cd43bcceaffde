#!/usr/bin/env python3
"""Expected scan chain lengths of the whole chip, as plusargs for the shift testbench."""

import argparse
import sys


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]),
                               "elements": []})
            elif words[0] in ("flop", "latch", "segment") and chains:
                chains[-1]["elements"].append(words)
            else:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return chains


def check(top, part):
    problems = []
    part_lengths = {}
    for chain in part:
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        if any(element[0] == "segment" for element in chain["elements"]):
            problems.append(f"partition chain {chain['index']} holds a segment")
        if flops != chain["length"]:
            problems.append(f"partition chain {chain['index']}: {flops} flops listed, length {chain['length']}")
        part_lengths[chain["index"]] = chain["length"]

    for chain in top:
        elements = chain["elements"]
        flops = sum(1 for element in elements if element[0] == "flop")
        segments = [element for element in elements if element[0] == "segment"]
        if len(segments) != 1:
            problems.append(f"chain {chain['index']} does not hold exactly one partition segment")
            continue
        # after the segment: nothing, or a lockup latch and the top's flops that end the chain
        after = elements[elements.index(segments[0]) + 1:]
        if after and (after[0][0] != "latch" or any(element[0] != "flop" for element in after[1:]) or len(after) < 2):
            problems.append(f"chain {chain['index']} leaves its segment other than through a lockup latch to top flops")
            continue
        segment_index, segment_length = int(segments[0][2]), int(segments[0][3])
        if part_lengths.get(segment_index) != segment_length:
            problems.append(f"chain {chain['index']}: segment {segment_index} of {segment_length} flops, "
                            f"the partition's chain has {part_lengths.get(segment_index)}")
        if flops + segment_length != chain["length"]:
            problems.append(f"chain {chain['index']}: {flops} flops and a segment of {segment_length}, "
                            f"length {chain['length']}")
        if chain["in"] != f"scan_in[{chain['index']}]" or chain["out"] != f"scan_out[{chain['index']}]":
            problems.append(f"chain {chain['index']} runs from {chain['in']} to {chain['out']}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the top's chain list")
    parser.add_argument("part", help="the partition's chain list")
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--expect", action="append", default=[], metavar="CHAIN=LENGTH",
                        help="give the testbench another length for one chain")
    parser.add_argument("--flop", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="print the name of a top flop of a chain and of the element before it")
    args = parser.parse_args()

    top = read_chains(args.top)
    part = read_chains(args.part)

    if args.flop:
        chain, position = args.flop
        elements = top[chain]["elements"]
        if position < 1 or position >= len(elements) or elements[position][0] != "flop" \
                or elements[position - 1][0] != "flop":
            raise SystemExit(f"chain {chain}: no pair of flops at position {position}")
        print(elements[position][1], elements[position - 1][1])
        return

    problems = check(top, part)
    if len(top) != args.chains:
        problems.append(f"{len(top)} chains listed, {args.chains} expected")
    if problems:
        for problem in problems:
            print(problem, file=sys.stderr)
        raise SystemExit(1)

    lengths = {chain["index"]: chain["length"] for chain in top}
    for item in args.expect:
        chain, length = item.split("=")
        lengths[int(chain)] = int(length)

    latches = sum(1 for chain in top for element in chain["elements"] if element[0] == "latch")
    print(f"{len(top)} chains of {min(lengths.values())} to {max(lengths.values())}, {latches} lockup latches",
          file=sys.stderr)
    print(" ".join(f"+length{index}={length}" for index, length in sorted(lengths.items())))


if __name__ == "__main__":
    main()
