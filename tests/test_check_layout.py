#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_layout.py")

FLOP_AREA = 68.9472
FILL_AREA = 45.36
PART_W = 775.2
PART_H = 2264.22
PART_OUTPUT_X = 100.0


def um(value):
    return int(round(value * 1000))


class Layout:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = []
        self.components = {}
        self.pins = []
        self.nets = {}
        self.blockages = []
        self.special = []

    def component(self, name, master, x, y, orient="N"):
        self.components[name] = (master, x, y, orient)

    def pin(self, name, layer, x, y, net=None, use="SIGNAL", size=(0.4, 1.0)):
        self.pins.append((name, net or name, use, layer, x, y, size))

    def connect(self, net, *members):
        self.nets.setdefault(net, []).extend(members)

    def text(self):
        lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN test ;",
                 "UNITS DISTANCE MICRONS 1000 ;",
                 f"DIEAREA ( 0 0 ) ( {um(self.width)} {um(self.height)} ) ;"]
        for index, (x, y, sites) in enumerate(self.rows):
            lines.append(f"ROW row_{index} CoreSite {um(x)} {um(y)} N DO {sites} BY 1 STEP 480 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orient) in self.components.items():
            lines.append(f"- {name} {master} + PLACED ( {um(x)} {um(y)} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, net, use, layer, x, y, (w, h) in self.pins:
            special = " + SPECIAL" if use != "SIGNAL" else ""
            lines.append(f"- {name} + NET {net}{special} + DIRECTION INOUT + USE {use} + PORT + LAYER {layer} "
                         f"( {-um(w / 2)} {-um(h / 2)} ) ( {um(w / 2)} {um(h / 2)} ) + PLACED ( {um(x)} {um(y)} ) N ;")
        lines.append("END PINS")
        lines.append(f"BLOCKAGES {len(self.blockages)} ;")
        for layer, (x0, y0, x1, y1) in self.blockages:
            kind = f"LAYER {layer}" if layer else "PLACEMENT"
            lines.append(f"- {kind} RECT ( {um(x0)} {um(y0)} ) ( {um(x1)} {um(y1)} ) ;")
        lines.append("END BLOCKAGES")
        lines.append(f"SPECIALNETS {len(self.special)} ;")
        for index, (net, layer, width, (x0, y0), (x1, y1)) in enumerate(self.special):
            lines.append(f"- {net} + ROUTED {layer} {um(width)} + SHAPE STRIPE ( {um(x0)} {um(y0)} ) "
                         f"( {um(x1)} {um(y1)} ) + USE POWER ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, members in self.nets.items():
            text = " ".join(f"( {inst} {pin} )" for inst, pin in members)
            lines.append(f"- {net} {text} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def chain_text(chains):
    lines = []
    for index, (length, items) in enumerate(chains):
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {length}")
        lines += ["  " + " ".join(str(word) for word in item) for item in items]
    return "\n".join(lines) + "\n"


# partition: the floorplan's memories, six chains of three flops, fill cells to 62% of the core less its memories
def partition(flip_table=False, fill_share=1.0, pin_east=False, short_chain=False, supply_off_grid=False,
              far_enable_buffer=False, far_tail=False):
    layout = Layout(PART_W, PART_H)
    core = (0.96, 3.78, 774.24, 3.78 + 597 * 3.78)
    layout.rows = [(core[0], core[1], 1613), (core[0], core[3] - 3.78, 1613)]
    table = "RM_IHPSG13_1P_256x64_c2_bm_bist"
    memories = [("u_heap.u_level8.u_macro", table, 0.96, 3.78, "W"),
                ("u_heap.u_level7.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 709.44, 3.78, "E"),
                ("u_table.u_way0_slot0.u_macro", table, 0.96, 808.08, "E" if flip_table else "W"),
                ("u_table.u_way0_slot1.u_macro", table, 263.52, 808.08, "E"),
                ("u_table.u_way1_slot0.u_macro", table, 392.16, 808.08, "W"),
                ("u_table.u_way1_slot1.u_macro", table, 655.2, 808.08, "E"),
                ("u_hstate.u_sram.u_macro", "RM_IHPSG13_1P_512x16_c2_bm_bist", 537.12, 2065.14, "N")]
    macro_area = 5 * 784.48 * 118.78 + 784.48 * 64.36 + 236.8 * 191.34
    for name, master, x, y, orient in memories:
        layout.component(name, master, x, y, orient)
    chains = []
    for chain in range(6):
        layout.pin(f"scan_in[{chain}]", "Metal4", 20 + 20 * chain, PART_H - 0.5)
        x_out = 700.0 if pin_east and chain == 0 else 200 + 20 * chain
        layout.pin(f"scan_out[{chain}]", "Metal4", x_out, PART_H - 0.5)
        net = f"scan_in[{chain}]"
        buffer = f"in_buffer{chain}"
        layout.component(buffer, "sg13g2_buf_1", 20 + 20 * chain, PART_H - 12.0)
        layout.connect(net, ("PIN", net), (buffer, "A"))
        net = f"{buffer}_x"
        layout.connect(net, (buffer, "X"))
        items = []
        count = 2 if short_chain and chain == 0 else 3
        for k in range(count):
            name = f"f{chain}_{k}"
            # the last register ends the chain beside its scan output
            if k < count - 1 or (far_tail and chain == 2):
                layout.component(name, "sg13g2_sdfrbp_1", 150 + 10 * k, 1000 + 10 * chain)
            else:
                layout.component(name, "sg13g2_sdfrbp_1", x_out, PART_H - 20.0 - 4 * chain)
            layout.connect(net, (name, "SCD"))
            layout.connect("scan_en_buffer_x", (name, "SCE"))
            net = f"{name}_q"
            layout.connect(net, (name, "Q"))
            items.append(("flop", name, "clk", 0))
        buffer = f"out_buffer{chain}"
        layout.component(buffer, "sg13g2_buf_1", x_out, PART_H - 12.0)
        layout.connect(net, (buffer, "A"))
        layout.connect(f"scan_out[{chain}]", (buffer, "X"), ("PIN", f"scan_out[{chain}]"))
        chains.append((len(items), items))
    layout.pin("scan_en", "Metal4", 140, PART_H - 0.5)
    layout.component("scan_en_buffer", "sg13g2_buf_4", 140, PART_H - (312.0 if far_enable_buffer else 12.0))
    layout.connect("scan_en", ("PIN", "scan_en"), ("scan_en_buffer", "A"))
    layout.connect("scan_en_buffer_x", ("scan_en_buffer", "X"))
    for net in ("VDD", "VSS"):
        x = 30 if net == "VDD" else 60
        if supply_off_grid and net == "VSS":
            x += 0.002
        layout.pin(net, "TopMetal1", x, PART_H / 2, net=net,
                   use="POWER" if net == "VDD" else "GROUND", size=(4.0, PART_H))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    fill = (0.62 * (core_area - macro_area) - 18 * FLOP_AREA) / FILL_AREA
    for index in range(int(round(fill * fill_share))):
        layout.component(f"fill{index}", "sg13g2_buf_16", 200, 900)
    return layout, chains


def tap_x(net, index):
    return 300 + 600 * index + (0 if net == "VDD" else 50)


def top_height():
    return 40.0 + PART_H + 10.0 + 320.0


# the sign-off configuration's power sources, one on each tap, or one of them beside its tap
def sources_text(stray=False):
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        points = [[tap_x(net, index), y] for index in range(5) for y in (5.0, top_height() - 5.0)]
        if stray and net == "VSS":
            points[0][0] += 15.0
        lines.append(f"sources.{net} = [" + ", ".join(f'["TopMetal2", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
    return "\n".join(lines) + "\n"


# top: four partitions, a band above them, the keep-out, pins on their sides, taps, and 24 chains
def top(into_keepout=False, metal_in_keepout=False, swap_ports=False, drop_latch=False, open_layer=None,
        drop_exit_latch=False, tap_off_grid=False, far_buffer=False, far_tail=False, wire_off_grid=False,
        far_output_buffer=False):
    side, channel, south, band_gap, band = 62.4, 20.0, 40.0, 10.0, 320.0
    height = top_height()
    width = height * 1.25
    side = (width - 4 * PART_W - 3 * channel) / 2
    layout = Layout(width, height)
    band_y = south + PART_H + band_gap
    layout.rows = [(9.6, band_y, 6000)]
    for index in range(4):
        layout.component(f"u_part{index}", "xcm_part", side + index * (PART_W + channel), south)
    keepout = (width - 250, height - 250, width, height)
    layout.blockages.append((None, keepout))
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
        if layer != open_layer:
            layout.blockages.append((layer, keepout))
    layout.special.append(("VDD", "TopMetal2", 10.0, (2.0, height - 20), (width - 2, height - 20)))
    if wire_off_grid:
        layout.special.append(("VSS", "TopMetal2", 10.0, (2.0, height - 40.003), (width - 2, height - 40.003)))
    if metal_in_keepout:
        layout.special.append(("VSS", "TopMetal1", 4.0, (width - 100, height - 200), (width - 100, height - 60)))
    groups = ["port0", "port1", "clock", "port2", "port3"]
    if swap_ports:
        groups = ["port0", "port2", "clock", "port1", "port3"]
    x = 20.0
    for group in groups:
        names = ["clk", "rst_n"] if group == "clock" else \
            [f"{group}_req_valid", f"{group}_req_ready", f"{group}_req_data[0]", f"{group}_rsp_data[0]"]
        for name in names:
            layout.pin(name, "Metal4", x, height - 0.5)
            x += 30.0
    for index, name in enumerate(["tick", "exp_valid", "exp_ready", "exp_data[0]"]):
        layout.pin(name, "Metal3", width - 0.5, height - 260 - 5 * index)
    for index, name in enumerate(["ring_clk", "tck", "tms", "test_mode", "scan_en"]):
        layout.pin(name, "Metal3", 0.5, band_y + 10 + 5 * index)
    for net in ("VDD", "VSS"):
        for index in range(5):
            for y in (5.0, height - 5.0):
                x = tap_x(net, index) + (0.002 if tap_off_grid and index == 1 else 0.0)
                layout.pin(f"{net}.{index}.{int(y)}", "TopMetal2", x, y,
                           net=net, use="POWER" if net == "VDD" else "GROUND", size=(20.0, 10.0))
    chains = []
    for chain in range(24):
        partition_name, segment = f"u_part{chain // 6}", chain % 6
        layout.pin(f"scan_in[{chain}]", "Metal3", 0.5, band_y + 40 + 4 * chain)
        out_y = band_y + 150 + 4 * chain
        layout.pin(f"scan_out[{chain}]", "Metal3", 0.5, out_y)
        net = f"scan_in[{chain}]"
        buffer = f"in_buffer{chain}"
        layout.component(buffer, "sg13g2_buf_1", 300.0 if far_buffer and chain == 3 else 10.0,
                         band_y + 40 + 4 * chain)
        layout.connect(net, ("PIN", net), (buffer, "A"))
        net = f"{buffer}_x"
        layout.connect(net, (buffer, "X"))
        items = []
        for k in range(2):
            name = f"t{chain}_{k}"
            layout.component(name, "sg13g2_sdfrbp_1", 100 + 100 * chain, band_y + 20 + 10 * k)
            layout.connect(net, (name, "SCD"))
            net = f"{name}_q"
            layout.connect(net, (name, "Q"))
            items.append(("flop", name, "clk", 0))
        if not drop_latch:
            latch = f"scan_lockup_{chain}_1"
            layout.component(latch, "sg13g2_dllrq_1", 100 + 100 * chain, band_y + 40)
            layout.connect(net, (latch, "D"))
            net = f"{latch}_q"
            layout.connect(net, (latch, "Q"))
            items.append(("latch", latch, "clk"))
        layout.connect(net, (partition_name, f"scan_in[{segment}]"))
        net = f"{partition_name}_out{segment}"
        layout.connect(net, (partition_name, f"scan_out[{segment}]"))
        items.append(("segment", partition_name, segment, 1000))
        # the chain leaves the segment for one of the top's flops, behind a lockup latch
        if not drop_exit_latch:
            latch = f"scan_lockup_{chain}_2"
            layout.component(latch, "sg13g2_dllrq_1", 40.0, out_y)
            layout.connect(net, (latch, "D"))
            net = f"{latch}_q"
            layout.connect(net, (latch, "Q"))
            items.append(("latch", latch, "clk"))
        tail = f"t{chain}_tail"
        layout.component(tail, "sg13g2_sdfrbp_1", 600.0 if far_tail and chain == 5 else 20.0, out_y)
        layout.connect(net, (tail, "SCD"))
        net = f"{tail}_q"
        layout.connect(net, (tail, "Q"))
        items.append(("flop", tail, "clk", 0))
        gate = f"scan_gate{chain}"
        layout.component(gate, "sg13g2_and2_1", 15.0, out_y)
        layout.connect(net, (gate, "B"))
        layout.connect(f"scan_gate{chain}_x", (gate, "X"), (f"out_buffer{chain}", "A"))
        layout.component(f"out_buffer{chain}", "sg13g2_buf_4", 10.0, out_y)
        layout.connect(f"scan_out[{chain}]", (f"out_buffer{chain}", "X"), ("PIN", f"scan_out[{chain}]"))
        chains.append((1003, items))
    # each partition's root_valid behind a buffer beside its pin, 0.5 um above the partition's north edge
    for index in range(4):
        buffer = f"block_output{index}"
        x = side + index * (PART_W + channel) + PART_OUTPUT_X
        layout.component(buffer, "sg13g2_buf_1", x + (400.0 if far_output_buffer and index == 2 else 0.0),
                         south + PART_H + band_gap)
        layout.connect(f"u_part{index}_root_valid", (f"u_part{index}", "root_valid"), (buffer, "A"))
        layout.connect(f"{buffer}_x", (buffer, "X"))
    if into_keepout:
        layout.component("stray", "sg13g2_buf_1", width - 100, height - 100)
    return layout, chains


# the top with its second south power tap moved in behind a ground bar, or with a ground wire across it
def top_tap_blocked(behind=False):
    layout, chains = top()
    x = tap_x("VDD", 1)
    if behind:
        layout.pins = [pin[:5] + (27.0,) + pin[6:] if pin[0] == "VDD.1.5" else pin for pin in layout.pins]
        layout.special.append(("VSS", "TopMetal2", 10.0, (x - 30.0, 11.0), (x + 30.0, 11.0)))
    else:
        layout.special.append(("VSS", "TopMetal2", 2.0, (x - 30.0, 4.0), (x + 30.0, 4.0)))
    return layout, chains


def run(level, layout, chains, build, stray_source=False):
    folder = os.path.join(build, level)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "placed.def"), "w") as out:
        out.write(layout.text())
    with open(os.path.join(folder, "scan_chains.txt"), "w") as out:
        out.write(chain_text(chains))
    signoff = os.path.join(build, "signoff.toml")
    with open(signoff, "w") as out:
        out.write(sources_text(stray_source))
    result = subprocess.run([sys.executable, CHECK, "--build", build, "--signoff", signoff, level],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def partition_lef(build):
    folder = os.path.join(build, "xcm_part", "views")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "xcm_part.lef"), "w") as out:
        out.write(f"MACRO xcm_part\n  CLASS BLOCK ;\n  SIZE {PART_W} BY {PART_H} ;\n"
                  f"  PIN root_valid\n    DIRECTION OUTPUT ;\n    PORT\n      LAYER Metal4 ;\n"
                  f"        RECT {PART_OUTPUT_X} {PART_H - 1.0} {PART_OUTPUT_X + 0.4} {PART_H} ;\n    END\n"
                  f"  END root_valid\nEND xcm_part\nEND LIBRARY\n")


CASES = [
    ("partition as planned", "xcm_part", partition, {}, None),
    ("table turned away from its channel", "xcm_part", partition, {"flip_table": True}, "faces its pins"),
    ("partition at 40% utilization", "xcm_part", partition, {"fill_share": 0.6}, "utilization"),
    ("partition pin in the eastern third", "xcm_part", partition, {"pin_east": True}, "western two thirds"),
    ("partition chain short by a third", "xcm_part", partition, {"short_chain": True}, "chain lengths"),
    ("partition scan enable buffered far from its pin", "xcm_part", partition, {"far_enable_buffer": True},
     "port buffers within"),
    ("partition chain ending far from its scan output", "xcm_part", partition, {"far_tail": True},
     "last registers and the cells after them"),
    ("top as planned", "xcm_top", top, {}, None),
    ("cell in the keep-out", "xcm_top", top, {"into_keepout": True}, "no cell inside the keep-out"),
    ("TopMetal1 in the keep-out", "xcm_top", top, {"metal_in_keepout": True}, "only TopMetal2"),
    ("Metal3 open over the keep-out", "xcm_top", top, {"open_layer": "Metal3"}, "Metal3 obstruction"),
    ("ports 1 and 2 swapped", "xcm_top", top, {"swap_ports": True}, "port order"),
    ("boundary without lockup latch", "xcm_top", top, {"drop_latch": True}, "without a lockup latch"),
    ("segment left without lockup latch", "xcm_top", top, {"drop_exit_latch": True}, "without a lockup latch"),
    ("partition supply pin off the grid", "xcm_part", partition, {"supply_off_grid": True}, "manufacturing grid"),
    ("tap 2 nm off the grid", "xcm_top", top, {"tap_off_grid": True}, "manufacturing grid"),
    ("power tap behind a ground bar", "xcm_top", top_tap_blocked, {"behind": True}, "touch the die edge"),
    ("ground wire across a power tap at the edge", "xcm_top", top_tap_blocked, {}, "cut off"),
    ("supply stripe 3 nm off the grid", "xcm_top", top, {"wire_off_grid": True}, "manufacturing grid"),
    ("power source beside its tap", "xcm_top", top, {"stray_source": True}, "power sources"),
    ("scan input buffered far from its pin", "xcm_top", top, {"far_buffer": True}, "port buffers within"),
    ("chain tail far from its scan output", "xcm_top", top, {"far_tail": True}, "tail registers and lockup latches"),
    ("partition output buffered far from its pin", "xcm_top", top, {"far_output_buffer": True},
     "partition output buffers within"),
]


# copies of the placed layouts, each broken in one place
def turn_first_table(text):
    return re.sub(r"(u_table\S*u_macro RM_IHPSG13_1P_256x64\S* \+ FIXED \( -?\d+ -?\d+ \)) W ;", r"\1 E ;", text, count=1)


def cell_into_keepout(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x, y = int(die.group(3)) - 100000, int(die.group(4)) - 100000
    return re.sub(r"(- \S+ sg13g2_\S+ .*?\+ PLACED \() -?\d+ -?\d+ (\))", rf"\1 {x} {y} \2", text, count=1)


def tap_off_grid(text):
    return re.sub(r"(\+ LAYER TopMetal2 \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s+\+ (?:FIXED|FIRM|PLACED) \( )(\d+)",
                  lambda match: f"{match.group(1)}{int(match.group(2)) + 2}", text, count=1)


def tap_in_from_edge(text):
    port = (r"(- VDD \+ NET VDD .*?\+ LAYER TopMetal2 \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s+"
            r"\+ (?:FIXED|FIRM|PLACED) \( -?\d+ )(\d+)")
    return re.sub(port, lambda match: f"{match.group(1)}{int(match.group(2)) + 22000}", text, count=1, flags=re.S)


def latches_to_middle(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x, y = int(die.group(3)) // 2, int(die.group(4)) - 200000
    return re.sub(r"(- scan_lockup_\d+_\d+ sg13g2_dllrq_\d+ (?:\+ SOURCE \w+ )?\+ )(?:PLACED|FIRM|FIXED)( \() -?\d+ -?\d+ (\))",
                  rf"\1PLACED\2 {x} {y} \3", text)


def port_buffer_away(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x, y = int(die.group(3)) // 2, int(die.group(4)) - 200000
    return re.sub(r"(- input\d+ sg13g2_buf_\d+ (?:\+ SOURCE \w+ )?\+ )(?:PLACED|FIRM|FIXED)( \() -?\d+ -?\d+ (\))",
                  rf"\1PLACED\2 {x} {y} \3", text, count=1)


def enable_buffer_away(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x, y = int(die.group(3)) // 2, int(die.group(4)) - 300000
    return re.sub(r"(- port_buffer\d+ sg13g2_buf_\d+ (?:\+ SOURCE \w+ )?\+ )(?:PLACED|FIRM|FIXED)( \() -?\d+ -?\d+ (\))",
                  rf"\1PLACED\2 {x} {y} \3", text, count=1)


def block_output_buffer_away(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x, y = int(die.group(3)) // 2, int(die.group(4)) - 100000
    return re.sub(r"(- block_output\d+ sg13g2_buf_\d+ (?:\+ SOURCE \w+ )?\+ )(?:PLACED|FIRM|FIXED)( \() -?\d+ -?\d+ (\))",
                  rf"\1PLACED\2 {x} {y} \3", text, count=1)


REAL_CASES = [
    ("placed partition with a table turned away", "xcm_part", turn_first_table, "faces its pins"),
    ("placed partition with its scan enable buffer 300 um under the middle of the edge", "xcm_part",
     enable_buffer_away, "port buffers within"),
    ("placed top with a cell in the keep-out", "xcm_top", cell_into_keepout, "no cell inside the keep-out"),
    ("placed top with a tap 2 nm off the grid", "xcm_top", tap_off_grid, "manufacturing grid"),
    ("placed top with a power tap 22 um in from the die edge", "xcm_top", tap_in_from_edge, "touch the die edge"),
    ("placed top with its lockup latches in the middle of the band", "xcm_top", latches_to_middle,
     "tail registers and lockup latches"),
    ("placed top with an input buffer in the middle of the band", "xcm_top", port_buffer_away, "port buffers within"),
    ("placed top with a partition output's buffer in the middle of the band", "xcm_top", block_output_buffer_away,
     "partition output buffers within"),
]


def run_copy(build, level, breaker):
    copy = tempfile.mkdtemp(prefix="layout_check_")
    try:
        os.makedirs(os.path.join(copy, level))
        os.makedirs(os.path.join(copy, "xcm_part", "views"), exist_ok=True)
        shutil.copy(os.path.join(build, "xcm_part", "views", "xcm_part.lef"), os.path.join(copy, "xcm_part", "views"))
        shutil.copy(os.path.join(build, level, "scan_chains.txt"), os.path.join(copy, level))
        with open(os.path.join(build, level, "placed.def")) as original:
            text = original.read()
        broken = breaker(text)
        if broken == text:
            return None, "the breaking edit found nothing to change"
        with open(os.path.join(copy, level, "placed.def"), "w") as out:
            out.write(broken)
        result = subprocess.run([sys.executable, CHECK, "--build", copy, level], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr
    finally:
        shutil.rmtree(copy)


def report(title, code, output, symptom):
    if symptom is None:
        ok = code == 0
    else:
        ok = code == 1 and any(line.startswith("FAIL") and symptom in line for line in output.splitlines())
    print(f"pass  {title}" if ok else f"FAIL  {title}: exit {code}\n{output}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", help="also break copies of the placed layouts found here")
    args = parser.parse_args()
    passed = 0
    failed = 0
    for title, level, build_layout, options, symptom in CASES:
        build = tempfile.mkdtemp(prefix="layout_check_")
        try:
            partition_lef(build)
            stray = options.get("stray_source", False)
            layout, chains = build_layout(**{key: value for key, value in options.items() if key != "stray_source"})
            code, output = run(level, layout, chains, build, stray)
        finally:
            shutil.rmtree(build)
        if report(title, code, output, symptom):
            passed += 1
        else:
            failed += 1
    if args.build:
        for title, level, breaker, symptom in REAL_CASES:
            code, output = run_copy(args.build, level, breaker)
            if report(title, code, output, symptom):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
