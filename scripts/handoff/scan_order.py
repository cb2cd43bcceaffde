#!/usr/bin/env python3
"""Scan chain order of one level as a table and as DEF SCANCHAINS, traced through its final netlist."""

import argparse
import re
import sys

import netlist

FLOP_PINS = ("SCD", "Q")
LATCH_PINS = ("D", "Q")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
GATE_CELL = re.compile(r"^sg13g2_and2_\d+$")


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


def plain(name):
    """A DEF name, escapes and all, as the netlist spells it."""
    return name.replace("\\", "")


class Tracer:
    def __init__(self, connectivity, enable_port):
        self.net = connectivity
        self.enable_port = enable_port
        self.gates = 0

    def source(self, net, through_gate=False):
        """The pin that drives a net, behind buffers, delay cells and pairs of inverters, and behind the scan
        output's enable gate."""
        seen = set()
        inverted = False
        while True:
            if net in seen:
                raise ValueError(f"loop at net {net}")
            seen.add(net)
            if net not in self.net.driver:
                raise ValueError(f"net {net} has no driver")
            instance, pin = self.net.driver[net]
            if instance == "=":
                net = pin
                continue
            cell = self.net.module.cells.get(instance)
            if cell is not None and (PASS_CELL.match(cell) or INVERTER_CELL.match(cell)):
                inverted ^= bool(INVERTER_CELL.match(cell))
                net = self.net.net(instance, "A")
                continue
            if cell is not None and through_gate and GATE_CELL.match(cell):
                inputs = [self.net.net(instance, pin) for pin in ("A", "B")]
                enables = [self.reaches_enable(item) for item in inputs]
                if enables.count(True) == 1:
                    self.gates += 1
                    net = inputs[enables.index(False)]
                    through_gate = False
                    continue
            if inverted:
                raise ValueError(f"net {net} reaches {instance}/{pin} through an odd number of inverters")
            return (instance, pin)

    def reaches_enable(self, net):
        try:
            return self.source(net) == ("port", self.enable_port)
        except ValueError:
            return False


def element_pins(kind):
    return FLOP_PINS if kind == "flop" else LATCH_PINS


def check_chain(tracer, chain, cells, block_instances):
    """Problems of one chain: every hop from the scan input port to the scan output port, as listed."""
    problems = []
    previous = ("port", chain["in"])
    for element in chain["elements"]:
        kind, name = element[0], element[1]
        if kind == "segment":
            instance = name
            into, out = f"scan_in[{element[2]}]", f"scan_out[{element[2]}]"
            if instance not in block_instances:
                problems.append(f"chain {chain['index']}: {instance} is no block of this level")
                return problems
        else:
            instance = plain(name)
            into, out = element_pins(kind)
            if instance not in cells:
                problems.append(f"chain {chain['index']}: no instance {instance} in the netlist")
                return problems
        try:
            found = tracer.source(tracer.net.net(instance, into))
        except (KeyError, ValueError) as error:
            problems.append(f"chain {chain['index']}: {instance}/{into}: {error}")
            return problems
        if found != previous:
            problems.append(f"chain {chain['index']}: {instance}/{into} is driven from {'/'.join(found)}, "
                            f"the list says {'/'.join(previous)}")
            return problems
        previous = (instance, out)
    try:
        found = tracer.source(chain["out"], through_gate=True)
    except ValueError as error:
        problems.append(f"chain {chain['index']}: {chain['out']}: {error}")
        return problems
    if found != previous:
        problems.append(f"chain {chain['index']}: {chain['out']} is driven from {'/'.join(found)}, "
                        f"the list says {'/'.join(previous)}")
    return problems


def count(chain, kind):
    return sum(1 for element in chain["elements"] if element[0] == kind)


def flops_of(chain, segments):
    total = count(chain, "flop")
    for element in chain["elements"]:
        if element[0] == "segment":
            total += len([item for item in segments[int(element[2])]["elements"] if item[0] == "flop"])
    return total


def table(design, chains, cells, segments):
    lines = [f"{design}: {len(chains)} scan chains in shift order, from the scan input port to the scan output port",
             "the position counts shift stages from the scan input; latches and block pins take none", ""]
    for chain in chains:
        latches = count(chain, "latch")
        segment_note = ""
        for element in chain["elements"]:
            if element[0] == "segment":
                segment_note = f", {element[3]} of them in {element[1]} chain {element[2]}"
        lines.append(f"chain {chain['index']}  {chain['in']} -> {chain['out']}  length {chain['length']}"
                     f"{segment_note}, {latches} lockup latches")
        lines.append(f"  {'position':>8}  {'kind':<6} {'clock':<9} {'in':<12} {'out':<12} instance")
        position = 0
        rows = []

        def row(kind, clock, into, out, name, stage=True):
            nonlocal position
            if stage:
                position += 1
            rows.append(f"  {position if stage else '':>8}  {kind:<6} {clock:<9} {into:<12} {out:<12} {name}")

        for element in chain["elements"]:
            kind = element[0]
            if kind == "flop":
                row("flop", element[2], "SCD", "Q", f"{plain(element[1])} ({cells[plain(element[1])]})")
            elif kind == "latch":
                row("latch", element[2], "D", "Q", f"{plain(element[1])} ({cells[plain(element[1])]})", stage=False)
            else:
                instance, index = element[1], int(element[2])
                clock = segments[index]["elements"][0][2]
                row("enter", clock, f"scan_in[{index}]", "", instance, stage=False)
                for item in segments[index]["elements"]:
                    inner = segments["cells"][plain(item[1])]
                    if item[0] == "flop":
                        row("flop", item[2], "SCD", "Q", f"{instance}/{plain(item[1])} ({inner})")
                    else:
                        row("latch", item[2], "D", "Q", f"{instance}/{plain(item[1])} ({inner})", stage=False)
                row("leave", clock, "", f"scan_out[{index}]", instance, stage=False)
        if position != chain["length"]:
            raise SystemExit(f"chain {chain['index']}: {position} shift stages, the list says {chain['length']}")
        lines.extend(rows)
        lines.append("")
    return "\n".join(lines)


def read_def(path):
    """The header lines and the component names of a DEF file."""
    header = []
    components = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS") and not components:
                header.append(line.strip())
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                components.add(words[1])
    return header, components


def scan_def(header, chains, segments):
    lines = header + ["", f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines.append(f"- chain_{chain['index']}")
        lines.append(f"  + START PIN {chain['in']}")
        lines.append("  + ORDERED")
        for element in chain["elements"]:
            kind = element[0]
            if kind == "flop":
                lines.append(f"    {element[1]} ( IN SCD ) ( OUT Q )")
            elif kind == "latch":
                lines.append(f"    {element[1]} ( IN D ) ( OUT Q ) ( BITS 0 )")
            else:
                index = int(element[2])
                length = len([item for item in segments[index]["elements"] if item[0] == "flop"])
                lines.append(f"    {element[1]} ( IN scan_in[{index}] ) ( OUT scan_out[{index}] ) ( BITS {length} )")
        lines.append(f"  + STOP PIN {chain['out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--layout", required=True, help="the level's final DEF")
    parser.add_argument("--block", nargs=3, metavar=("MODULE", "CHAINS", "NETLIST"),
                        help="a hardened block whose segments the chains pass, with its chain list and netlist")
    parser.add_argument("--enable", default="test_mode", help="the port that enables the scan outputs")
    parser.add_argument("--expect-chains", type=int, required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_out", required=True)
    args = parser.parse_args()

    modules = {}
    blocks = {}
    segments = {}
    problems = []
    if args.block:
        module_name, chains_path, netlist_path = args.block
        modules.update(netlist.read(netlist_path))
        block = modules[module_name]
        blocks[module_name] = block
        block_chains = read_chains(chains_path)
        tracer = netlist.Connectivity(block)
        for chain in block_chains:
            problems += check_chain(Tracer(tracer, args.enable), chain, block.cells, set())
            segments[chain["index"]] = chain
        segments["cells"] = block.cells
    top = netlist.read(args.netlist)[args.design]
    connectivity = netlist.Connectivity(top, blocks)
    block_instances = {name for name, cell in top.cells.items() if cell in blocks}

    chains = read_chains(args.chains)
    tracer = Tracer(connectivity, args.enable)
    for chain in chains:
        problems += check_chain(tracer, chain, top.cells, block_instances)
        listed = flops_of(chain, segments)
        if listed != chain["length"]:
            problems.append(f"chain {chain['index']}: {listed} flops listed, length {chain['length']}")
    if len(chains) != args.expect_chains:
        problems.append(f"{len(chains)} chains listed, {args.expect_chains} expected")
    indices = [chain["index"] for chain in chains]
    if indices != list(range(len(chains))):
        problems.append("chains are not numbered 0, 1, 2 and so on")
    header, components = read_def(args.layout)
    if f"DESIGN {args.design} ;" not in header:
        problems.append(f"{args.layout} does not hold the design {args.design}")
    for chain in chains:
        for element in chain["elements"]:
            if element[1] not in components:
                problems.append(f"chain {chain['index']}: no component {element[1]} in {args.layout}")
    if problems:
        for problem in problems[:20]:
            print(problem, file=sys.stderr)
        raise SystemExit(f"{args.design}: {len(problems)} problems in the scan chains")

    with open(args.table, "w") as handle:
        handle.write(table(args.design, chains, top.cells, segments))
    with open(args.def_out, "w") as handle:
        handle.write(scan_def(header, chains, segments))
    lengths = [chain["length"] for chain in chains]
    latches = sum(count(chain, "latch") for chain in chains)
    print(f"{args.design}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {latches} lockup latches, "
          f"every hop traced in the netlist ({tracer.gates} scan output gates)")


if __name__ == "__main__":
    main()
