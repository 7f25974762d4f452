#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# breakdown.py    Block power by cell class and net class
# ----------------------------------------------------------------------------
"""Power of the routed block by cell class and by net class.

Reads the per-instance power reports of flow/power/power.tcl with the routed
netlists, and writes the block's total, the top's own cells and the tile by
class as CSV and as reStructuredText tables.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(100000)

TOLERANCE = 0.001
BUFFERS = ("buffer", "inverter")
TEST_PINS = {"SE", "SI", "scan_en", "scan_mode", "scan_in"}
TILE = "ffe_tile"


def fail(message):
    sys.exit(f"breakdown: {message}")


# ---------------------------------------------------------------- Power reports
ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def read_instances(path):
    """Return {instance: [internal, switching, leakage, total]} in mW."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] in ("Internal", "Power") or set(line.strip()) == {"-"}:
                continue
            match = ROW.match(line)
            try:
                values = [float(match.group(column)) * 1e3 for column in (1, 2, 3, 4)]
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            name = match.group(5).replace("\\", "")
            if name in rows:
                fail(f"{path}:{number}: {name} reported twice")
            rows[name] = values
    if not rows:
        fail(f"{path}: no instance reported")
    return rows


def read_total(path):
    for line in open(path):
        words = line.split()
        if words and words[0] == "Total":
            return [float(value) * 1e3 for value in words[1:5]]
    fail(f"{path}: no Total line")


def reconcile(rows, total, path):
    """The instances' sum must give the report's total within TOLERANCE."""
    summed = sum(values[3] for values in rows.values())
    if abs(summed - total[3]) > TOLERANCE * abs(total[3]):
        fail(f"{path}: the instances add up to {summed:.4f} mW, the report's total is {total[3]:.4f} mW")


def saif_duration_ns(path):
    head = open(path).read(2000)
    duration = re.search(r"\(DURATION\s+([\d.]+)\)", head)
    scale = re.search(r"\(TIMESCALE\s+([\d.]+)\s*(fs|ps|ns|us)\)", head)
    if not duration or not scale:
        fail(f"{path}: no DURATION or TIMESCALE")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return float(duration.group(1)) * float(scale.group(1)) * unit


# ---------------------------------------------------------------- Netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;]")


def read_netlist(path, module):
    """Return (ports {bit: direction}, instances {name: (cell, {pin: [nets]})})."""
    tokens = TOKEN.findall(Path(path).read_text())
    try:
        position = next(i for i in range(len(tokens) - 1) if tokens[i] == "module" and tokens[i + 1] == module)
    except StopIteration:
        fail(f"{path}: no module {module}")
    position = tokens.index(";", position) + 1
    ports, instances = {}, {}

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"{path}: '{token}' expected, '{tokens[position]}' found")
        position += 1

    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout"):
            position += 1
            bits = None
            if tokens[position].startswith("["):
                high, low = map(int, tokens[position][1:-1].split(":"))
                bits = range(min(high, low), max(high, low) + 1)
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    for bit in ([f"{name}[{b}]" for b in bits] if bits else [name]):
                        ports[bit] = word
                position += 1
            position += 1
        elif word in ("wire", "tri", "supply0", "supply1"):
            position = tokens.index(";", position) + 1
        elif word == "assign":
            fail(f"{path}: assign statements are not read")
        else:
            cell, name = word, tokens[position + 1].lstrip("\\")
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                nets = []
                if tokens[position] == "{":
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] != ",":
                            nets.append(tokens[position].lstrip("\\"))
                        position += 1
                    position += 1
                elif tokens[position] != ")":
                    nets.append(tokens[position].lstrip("\\"))
                    position += 1
                expect(")")
                pins[pin] = [net for net in nets if not net[0].isdigit()]
            position += 1
            expect(";")
            if name in instances:
                fail(f"{path}: instance {name} twice")
            instances[name] = (cell, pins)
    return ports, instances


def model_ports(path):
    """Port directions of the modules of a behavioral model, by port name."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        found = re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
        modules[name] = {port: direction for direction, port in found}
    return modules


def base(name):
    return name.split("[")[0]


# ---------------------------------------------------------------- Connectivity
class Design:
    """One module's cells and nets, with buffer chains traced."""

    def __init__(self, ports, instances, cells, macros):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in ports.items():
            if direction == "input":
                self.driver[bit] = (None, base(bit))
            else:
                self.loads[bit].append((None, base(bit)))
        for name, (cell, pins) in instances.items():
            directions = self.directions(cell)
            for pin, nets in pins.items():
                if pin not in directions:
                    fail(f"{name}: {cell} has no pin {pin}")
                for net in nets:
                    if directions[pin] == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.trees = {}
        self.tree_of = {}
        self.trace()

    def directions(self, cell):
        if cell in self.macros:
            return self.macros[cell]
        if cell not in self.cells or self.cells[cell]["role"] == "model":
            fail(f"no pins known for cell {cell}")
        summary = self.cells[cell]
        return {**{pin: "input" for pin in summary["inputs"]}, **{pin: "output" for pin in summary["outputs"]}}

    def cell(self, name):
        return self.instances[name][0]

    def role(self, name):
        cell = self.cell(name)
        if cell in self.macros:
            return "macro"
        role = self.cells[cell]["role"]
        # Flops and latches without a scan twin are not told apart by the
        # cell summary, so the ASAP7 names stand in.
        if role == "logic" and re.match(r"(DFF|DHL|DLL|SDF)", cell):
            return "register"
        return "register" if role == "scan_flop" else role

    def outputs(self, name):
        cell, pins = self.instances[name]
        directions = self.directions(cell)
        return [net for pin, nets in pins.items() if directions[pin] == "output" for net in nets]

    def inputs(self, name, skip=()):
        cell, pins = self.instances[name]
        directions = self.directions(cell)
        return [net for pin, nets in pins.items() if directions[pin] == "input" and pin not in skip for net in nets]

    def is_clock_pin(self, name, pin):
        if name is None:
            return False
        role = self.role(name)
        if role in ("register", "clock_gate"):
            return pin == self.cells[self.cell(name)].get("clock", "CLK")
        return role == "macro" and pin == "clk"

    def clock_pin(self, name):
        return self.cells[self.cell(name)].get("clock", "CLK")

    # Each net driven by anything but a buffer or an inverter roots a tree;
    # the buffers and inverters hanging from it, through any number of
    # levels, repeat it, and the pins at its ends are its loads.
    def trace(self):
        for net, (name, _) in list(self.driver.items()):
            if name is not None and self.role(name) in BUFFERS:
                continue
            buffers, loads, nets = [], [], [net]
            while nets:
                for load in self.loads.get(nets.pop(), []):
                    if load[0] is not None and self.role(load[0]) in BUFFERS:
                        buffers.append(load[0])
                        nets.extend(self.outputs(load[0]))
                    else:
                        loads.append(load)
            self.trees[net] = (self.driver[net], buffers, loads)
            for buffer in buffers:
                self.tree_of[buffer] = net

    def clock_source(self, net):
        """The port that a clock net comes from, through buffers and gates."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return pin
            role = self.role(name)
            if role in BUFFERS:
                net = self.inputs(name)[0]
            elif role == "clock_gate":
                net = self.instances[name][1].get(self.clock_pin(name), [None])[0]
            else:
                return None
        return None


def unit(name):
    if name is None:
        return None
    head = name.split(".")[0].split("/")[0]
    return head if head.startswith("u_") else None


# ---------------------------------------------------------------- Cell classes
# Queries on the instance name and the cell's function, first match wins.
#   clock tree      name clkbuf*, the clock tree builder's buffers
#   clock gates     ICG cells (clock_gating_integrated_cell in Liberty)
#   registers       flops, scan flops included
#   hold buffers    buffers and inverters named hold*, from the hold repairs
#   repeaters       buffers and inverters that the repairs added, named
#                   load_slew*, rebuffer*, max_length*, split*, wire*,
#                   input*, output* and transpose_buf* (the placed transpose)
#   logic           everything else: synthesis cells (_01234_), the
#                   repairs' remapped logic (remap*) and tie cells
REPEATER = re.compile(r"(load_slew|rebuffer|max_length|split|wire|input|output)\d+$|transpose_buf_\d+$")
HOLD = re.compile(r"hold\d+$")


def cell_class(design, name, logic):
    role = design.role(name)
    if name.startswith("clkbuf"):
        return "clock tree"
    if role == "clock_gate":
        return "clock gates"
    if role == "register":
        return "registers"
    if role in BUFFERS and HOLD.match(name):
        return "hold buffers"
    if role in BUFFERS and REPEATER.match(name):
        return "repeaters"
    return logic


# ---------------------------------------------------------------- Cones
# The cone of a net runs through logic, buffers and inverters to the first
# registers, clock gates, hardened blocks and ports, scan pins left out.
# Each end is named by a label, so that a cone is a small set of names.
class Cones:
    def __init__(self, design, label):
        self.design = design
        self.label = label
        self.fanin_of = {}
        self.fanout_of = {}

    def combinational(self, name):
        return name is not None and self.design.role(name) not in ("register", "clock_gate", "macro")

    def fanin(self, net):
        """(labels of the ends that drive net, whether an adder cell is on the way)."""
        if net in self.fanin_of:
            return self.fanin_of[net]
        self.fanin_of[net] = (frozenset(), False)
        name, pin = self.design.driver.get(net, (None, None))
        if pin is None:
            result = (frozenset(), False)
        elif not self.combinational(name):
            result = (frozenset({self.label(name, pin)}), False)
        else:
            labels, adder = set(), bool(ADDER.match(self.design.cell(name)))
            for source in self.design.inputs(name, TEST_PINS):
                more, behind = self.fanin(source)
                labels |= more
                adder = adder or behind
            result = (frozenset(labels), adder)
        self.fanin_of[net] = result
        return result

    def fanout(self, net):
        """Labels of the ends that net reaches."""
        if net in self.fanout_of:
            return self.fanout_of[net]
        self.fanout_of[net] = frozenset()
        labels = set()
        for name, pin in self.design.loads.get(net, []):
            if pin in TEST_PINS:
                continue
            if self.combinational(name):
                for output in self.design.outputs(name):
                    labels |= self.fanout(output)
            else:
                labels.add(self.label(name, pin))
        self.fanout_of[net] = frozenset(labels)
        return self.fanout_of[net]


# ---------------------------------------------------------------- Net classes of the top
# A cell counts with the net it drives. A buffer or inverter counts with the
# tree it belongs to, traced back to the driver that roots it (a register,
# logic, a tile or SRAM pin, or a port) and forward to the loads at its ends.
# A cell with several outputs takes the first class of the list that any of
# them has. The cone's ends are labelled by the unit of the register (ring
# for a register clocked from ring_clk), tile:PIN, UNIT:PIN for an SRAM and
# port:NAME. Queries on the root and the cone, first match wins:
#   clock            root is the clk or ring_clk port or a clock gate, or a
#                    load is a clock pin (register, gate, tile or SRAM)
#   transpose        root is a tile's dac_data pin (into u_slot_map)
#   feed windows     the cone reaches a tile's win_data pin (from u_feeder)
#   capture write    the cone reaches the wd_in pin of a u_capture SRAM
#   coefficient      the cone reaches a tile's coef_data or coef_commit pin,
#                    or the root is a u_coef cell, or the cone ends in u_coef
#                    alone (term logic, pending set)
#   ring and bridge  the root is a u_node or u_bridge cell, a ring_* port or
#                    a register clocked from ring_clk, or the cone ends in
#                    these alone
#   feeder           the root is a u_feeder cell or a pcs_* port, or the cone
#                    ends in u_feeder alone (PCS inputs, Gray map, precoder,
#                    PRBS, select and its crossing to the south copy)
#   outputs          the root is a u_slot_map register, or the cone reaches a
#                    ser_data port
#   other            the rest: pattern, capture encoders and read-back,
#                    training, registers, resets and scan
TOP_NET_CLASSES = ("clock", "transpose", "feed windows", "capture write data", "coefficient",
                   "ring and bridge", "feeder", "outputs", "other")
RING = {"ring", "u_node", "u_bridge"}


def top_label(design):
    def label(name, pin):
        if name is None:
            return f"port:{pin}"
        cell = design.cell(name)
        if cell == TILE:
            return f"tile:{pin}"
        if design.role(name) == "macro":
            return f"{unit(name)}:{pin}"
        if design.role(name) == "register":
            clock = design.instances[name][1].get(design.clock_pin(name), [None])[0]
            if design.clock_source(clock) == "ring_clk":
                return "ring"
        return unit(name) or "top"
    return label


def top_net_class(design, cones, net, root, loads):
    name, pin = root
    cone = cones.fanout(net) if net is not None else frozenset()
    alone = lambda units: bool(cone) and all(end in units or end.startswith("port:ring_") for end in cone) \
        if units is RING else bool(cone) and cone <= units
    if (name is None and pin in ("clk", "ring_clk")) or (name is not None and design.role(name) == "clock_gate") \
            or any(design.is_clock_pin(*load) for load in loads):
        return "clock"
    if name is not None and design.cell(name) == TILE and pin == "dac_data":
        return "transpose"
    if "tile:win_data" in cone:
        return "feed windows"
    if "u_capture:wd_in" in cone:
        return "capture write data"
    if cone & {"tile:coef_data", "tile:coef_commit"} or unit(name) == "u_coef" or alone({"u_coef"}):
        return "coefficient"
    if (name is None and pin.startswith("ring_")) or (name is not None and cones.label(name, pin) in RING) \
            or alone(RING):
        return "ring and bridge"
    if unit(name) == "u_feeder" or (name is None and pin.startswith("pcs_")) or alone({"u_feeder"}):
        return "feeder"
    if unit(name) == "u_slot_map" or "port:ser_data" in cone:
        return "outputs"
    return "other"


# ---------------------------------------------------------------- Net classes of the tile
# Units of the tile (rtl/ffe_tile.sv): the input registers (win_q, the active
# tap set g_active[*].terms_q, commit_q, rst_q), ffe_tile_select (term
# select, logic only), ffe_tile_sum (u_sum.*, the carry-save levels and the
# final adder) and ffe_tile_quant (u_quant.*). Synthesis names its logic
# _01234_, so logic is placed by its cones: an adder cell (FA*, HA*, MAJ*)
# or logic behind one in the same cycle belongs to the sum. Queries on the
# tree's root, first match wins:
#   clock            root is the clk port or a clock gate, or a load is a
#                    clock pin
#   window/input     root is an input port or an input register, or logic
#                    whose cone ends in input registers and clock gates alone
#                    (the load enable and the preset mux)
#   adder tree       root is a u_sum register, an adder cell, or logic with
#                    an adder or a u_sum.g_lane register in its fan-in
#   quantizer        root is a u_quant register, or logic with u_sum.sum_q
#                    in its fan-in (round, saturate, code), and the dac_data
#                    outputs
#   term select      logic whose fan-in holds input registers and ports alone
#   other            the rest
TILE_NET_CLASSES = ("clock", "window/input registers", "term select", "adder tree", "quantizer/outputs", "other")
ADDER = re.compile(r"(FA|HA|MAJ)")
TILE_GROUPS = {"input": "window/input registers", "lane": "adder tree", "sum": "adder tree",
               "quant": "quantizer/outputs"}


def tile_group(name):
    if re.match(r"(win_q|commit_q|rst_q|g_active\[\d+\]\.terms_q)", name):
        return "input"
    if name.startswith("u_sum.g_lane"):
        return "lane"
    if name.startswith("u_sum."):
        return "sum"
    if name.startswith("u_quant."):
        return "quant"
    return "register"


def tile_label(design):
    def label(name, pin):
        if name is None:
            return "port"
        role = design.role(name)
        return tile_group(name) if role == "register" else role
    return label


def tile_net_class(design, cones, net, root, loads):
    name, pin = root
    if (name is None and pin == "clk") or (name is not None and design.role(name) == "clock_gate") \
            or any(design.is_clock_pin(*load) for load in loads):
        return "clock"
    if name is None:
        return "window/input registers"
    if design.role(name) == "register":
        return TILE_GROUPS.get(tile_group(name), "other")
    if net is None:
        return "other"
    fanin, adder = cones.fanin(net)
    if "sum" in fanin:
        return "quantizer/outputs"
    if adder or "lane" in fanin:
        return "adder tree"
    fanout = cones.fanout(net)
    if fanout and fanout <= {"input", "clock_gate"}:
        return "window/input registers"
    if "input" in fanin and fanin <= {"input", "port"}:
        return "term select"
    return "other"


# ---------------------------------------------------------------- Classification
def classify(design, level):
    """{instance: (cell class, net class)} for every non-macro instance."""
    if level == "top":
        cones, rule, order, logic = Cones(design, top_label(design)), top_net_class, TOP_NET_CLASSES, "other logic"
    else:
        cones, rule, order, logic = Cones(design, tile_label(design)), tile_net_class, TILE_NET_CLASSES, "logic"
    tree_class = {}
    result = {}
    for name in design.instances:
        role = design.role(name)
        if role == "macro":
            continue
        if role in BUFFERS:
            root = design.tree_of.get(name)
            nets = [root] if root else []
        else:
            nets = [net for net in design.outputs(name) if net in design.trees]
        classes = []
        for net in nets:
            if net not in tree_class:
                root, _, loads = design.trees[net]
                tree_class[net] = rule(design, cones, net, root, loads)
            classes.append(tree_class[net])
        # A cell that drives nothing takes the class of its own name.
        if not classes:
            classes = [rule(design, cones, None, (name, ""), [])]
        result[name] = (cell_class(design, name, logic), min(classes, key=order.index))
    return result


# ---------------------------------------------------------------- Sums
def add(table, key, values, count=1):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += count
    for column in range(4):
        entry[column + 1] += values[column]


def by_class(rows, classes, prefixes):
    """Sum the rows of each instance of classes under each prefix."""
    cells, nets = {}, {}
    for prefix in prefixes:
        for name, (cell, net) in classes.items():
            values = rows.get(prefix + name)
            if values is None:
                fail(f"no power reported for {prefix}{name}")
            add(cells, cell, values)
            add(nets, net, values)
    return cells, nets


def total_of(table):
    entry = [0, 0.0, 0.0, 0.0, 0.0]
    for values in table.values():
        entry = [a + b for a, b in zip(entry, values)]
    return entry


# ---------------------------------------------------------------- Output
def rst_table(title, intro, rows, first="Class"):
    header = [first, "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    body = [[label, f"{entry[0]:,}" if entry[0] else "", f"{entry[1]:.3f}", f"{entry[2]:.3f}",
             f"{entry[3]:.3f}", f"{entry[4]:.3f}"] for label, entry in rows]
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()

    text = [intro, "", f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    text += ["   " + line(row) for row in body]
    text += ["   " + rule, ""]
    return "\n".join(text)


def ordered(table, order, total_label="Total"):
    rows = [(label, table[label]) for label in order if label in table]
    rows += [(label, entry) for label, entry in sorted(table.items()) if label not in order]
    return rows + [(total_label, total_of(table))]


# ---------------------------------------------------------------- Main
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--basis", required=True, help="name of the activity basis")
    parser.add_argument("--top", required=True, help="the top's power folder (power.rpt, instances.rpt, sim/)")
    parser.add_argument("--top-saif", help="the top's activity, if not sim/activity.saif of its folder")
    parser.add_argument("--tile", help="the tile's own power folder, where its own run exists")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="behavioral models of the SRAMs")
    parser.add_argument("--sram-mw", nargs="+", default=["fakeram_256x64=2", "fakeram7_256x256=6"],
                        help="estimated power of each SRAM type, CELL=mW")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    top_dir = Path(args.top)
    cells = json.loads((top_dir / "sim" / "cells.json").read_text())
    macros = {}
    for path in args.macros:
        macros.update(model_ports(path))
    tile_ports, tile_instances = read_netlist(args.tile_netlist, TILE)
    macros[TILE] = {base(bit): direction for bit, direction in tile_ports.items()}
    estimate = {cell: float(mw) for cell, mw in (item.split("=") for item in args.sram_mw)}

    top_rows = read_instances(top_dir / "instances.rpt")
    top_total = read_total(top_dir / "power.rpt")
    reconcile(top_rows, top_total, top_dir / "instances.rpt")
    duration = saif_duration_ns(args.top_saif or top_dir / "sim" / "activity.saif")

    # Top's own cells, tiles in context, SRAMs
    top = Design(*read_netlist(args.top_netlist, "ffe_top"), cells, macros)
    top_classes = classify(top, "top")
    tile_design = Design(tile_ports, tile_instances, cells, macros)
    tile_classes = classify(tile_design, "tile")
    tiles = sorted(name for name in top.instances if top.cell(name) == TILE)
    srams = sorted(name for name in top.instances if top.cell(name) in estimate)
    expected = len(top_classes) + len(srams) + len(tiles) * len(tile_classes)
    if len(top_rows) != expected:
        fail(f"{top_dir}/instances.rpt has {len(top_rows)} instances, the netlists {expected}")

    top_cells, top_nets = by_class(top_rows, top_classes, [""])
    context_cells, context_nets = by_class(top_rows, tile_classes, [f"{tile}/" for tile in tiles])
    tile_parts = {}
    for tile in tiles:
        add(tile_parts, tile, total_of(by_class(top_rows, tile_classes, [f"{tile}/"])[0])[1:], len(tile_classes))
    sram_liberty = {}
    for name in srams:
        add(sram_liberty, top.cell(name), top_rows[name])
    own = total_of(top_cells)
    context = total_of(tile_parts)
    liberty = total_of(sram_liberty)
    if abs(own[4] + context[4] + liberty[4] - top_total[3]) > TOLERANCE * top_total[3]:
        fail("the classes do not add up to the report's total")

    # Tile alone, on its own run
    tile_own = None
    if args.tile:
        tile_dir = Path(args.tile)
        tile_rows = read_instances(tile_dir / "instances.rpt")
        tile_total = read_total(tile_dir / "power.rpt")
        reconcile(tile_rows, tile_total, tile_dir / "instances.rpt")
        if len(tile_rows) != len(tile_classes):
            fail(f"{tile_dir}/instances.rpt has {len(tile_rows)} instances, the netlist {len(tile_classes)}")
        tile_cells, tile_nets = by_class(tile_rows, tile_classes, [""])
        tile_own = total_of(tile_cells)
        tile_duration = saif_duration_ns(tile_dir / "sim" / "activity.saif")
    else:
        tile_cells, tile_nets = context_cells, context_nets

    # Block
    sram_count = defaultdict(int)
    for name in srams:
        sram_count[top.cell(name)] += 1
    sram_estimate = sum(estimate[cell] * count for cell, count in sram_count.items())
    block = {"Top's own cells": own, "Tiles in context": [len(tiles) * len(tile_classes)] + context[1:]}
    block["SRAM estimate"] = [len(srams), 0.0, 0.0, 0.0, sram_estimate]
    block["SRAM Liberty power"] = [0] + liberty[1:]
    block_rows = list(block.items())
    block_rows.append(("Block, tiles in context", total_of(block)))
    if tile_own:
        counted = dict(block)
        counted["Tiles in context"] = [len(tiles) * tile_own[0]] + [len(tiles) * value for value in tile_own[1:]]
        block_rows.insert(2, (f"{len(tiles)} x tile's own run", counted["Tiles in context"]))
        block_rows.append((f"Block, {len(tiles)} x tile's own run", total_of(counted)))

    groups = {"clock": [0, 0.0, 0.0, 0.0, 0.0], "sequential": [0, 0.0, 0.0, 0.0, 0.0],
              "combinational": [0, 0.0, 0.0, 0.0, 0.0]}
    for label, entry in top_cells.items():
        group = {"clock tree": "clock", "clock gates": "clock", "registers": "sequential"}.get(label, "combinational")
        groups[group] = [a + b for a, b in zip(groups[group], entry)]

    # CSV
    tile_basis = "own run" if tile_own else "in context, all tiles"
    tables = [("block", block_rows), ("tiles in context", ordered(tile_parts, tiles)),
              ("top cells", ordered(top_cells, ("registers", "clock tree", "clock gates", "repeaters",
                                                  "hold buffers", "other logic"))),
              ("top nets", ordered(top_nets, TOP_NET_CLASSES)),
              ("top groups", ordered(groups, ("clock", "sequential", "combinational"))),
              (f"tile cells, {tile_basis}", ordered(tile_cells, ("registers", "clock tree", "clock gates",
                                                                   "repeaters", "hold buffers", "logic"))),
              (f"tile nets, {tile_basis}", ordered(tile_nets, TILE_NET_CLASSES))]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["basis", "table", "class", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for table, rows in tables:
            for label, entry in rows:
                writer.writerow([args.basis, table, label, entry[0]] + [f"{value:.6f}" for value in entry[1:]])

    # Tables
    run = f"{duration:,.1f} ns of activity at TT"
    sram_text = ", ".join(f"{count} x {estimate[cell]:g} mW for {cell}" for cell, count in sorted(sram_count.items()))
    text = [rst_table(f"Block power, {args.basis} basis",
                      f"The block's power on the {args.basis} basis ({run}) is given in the following table. "
                      f"The SRAMs are not simulated for power: they count with the specification's estimate "
                      f"({sram_text}) and their Liberty power besides, on every basis alike, so that the bases "
                      f"compare although the pattern and capture SRAMs are idle in these runs.", block_rows, "Part"),
            rst_table(f"Tiles in context, {args.basis} basis",
                      "Each tile's power with its own activity in the block is given in the following table.",
                      tables[1][1], "Tile"),
            rst_table(f"Top's own cells by cell class, {args.basis} basis",
                      "The top's own cells are split by cell class in the following table.", tables[2][1]),
            rst_table(f"Top's own cells by net class, {args.basis} basis",
                      "The top's own cells are split by the net that each drives or repeats in the following "
                      "table.", tables[3][1]),
            rst_table(f"Top's own cells by power group, {args.basis} basis",
                      "The top's own cells fall into the timer's power groups as given in the following table.",
                      tables[4][1], "Group")]
    tile_run = f"The tile's cells on its own run ({tile_duration:,.1f} ns)" if tile_own \
        else f"The cells of the {len(tiles)} tiles in context, added up,"
    text += [rst_table(f"Tile by cell class, {args.basis} basis",
                       f"{tile_run} are split by cell class in the following table.", tables[5][1]),
             rst_table(f"Tile by net class, {args.basis} basis",
                       f"{tile_run} are split by unit in the following table.", tables[6][1])]
    Path(args.rst).write_text("\n".join(text))
    print(f"breakdown: {args.basis}: top's own cells {own[4]:.3f} mW, tiles in context {context[4]:.3f} mW, "
          f"SRAMs {sram_estimate:.2f} mW estimated and {liberty[4]:.3f} mW in Liberty"
          + (f", tile's own run {tile_own[4]:.3f} mW" if tile_own else ""))


if __name__ == "__main__":
    main()
