#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------
"""Holds a placed DEF and the flow's settings to the floorplan and scan
targets of the specification. Exits 1 on any miss, and on anything that it
cannot read."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[LRS]+$")
PASS_CELL = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_[LRS]+$")


# ---------------------------------------------------------------- DEF reading
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "tracks": defaultdict(list),
              "units": None, "die": None}
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    design["units"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;",
                                                      text, re.M):
        design["tracks"][(layer, axis)].append((int(start), int(count), int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        elif entry.strip():
            unplaced = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if unplaced:
                design["components"][unplaced.group(1)] = (unplaced.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place:
            design["pins"][name.group(1)] = (layer.group(1), int(place.group(1)), int(place.group(2)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            layer = re.search(r"- LAYER (\S+)", entry)
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                design["blockages"].append((layer.group(1) if layer else "PLACEMENT", tuple(map(int, rect))))
    return design


def read_macro(path, units):
    """Size and signal pin rectangles of the one macro in a LEF abstract, in
    DEF units."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shape = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if shape:
            pins[name] = (shape.group(1), *(round(float(value) * units) for value in shape.groups()[1:]))
    return round(float(size.group(1)) * units), round(float(size.group(2)) * units), pins


def on_track(design, layer, axis, coordinate):
    return any(coordinate >= start and (coordinate - start) % step == 0 and (coordinate - start) // step < count
               for start, count, step in design["tracks"][(layer, axis)])


# ---------------------------------------------------------------- Scan chains
def trace_chains(design, chains):
    """Follows each chain from scan_in[c] through SI pins, buffers and
    inverters, and returns the scan flops of each chain and where it ends."""
    driven_by = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            loads[net].append((component, pin))
    output_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component != "PIN" and pin in ("QN", "Q", "Y"):
                output_net[component] = net
    found = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = []
        seen = set()
        end = None
        while net and net not in seen:
            seen.add(net)
            step = None
            for component, pin in loads[net]:
                master = design["components"].get(component, ("",))[0]
                if component == "PIN" and pin.startswith("scan_out"):
                    end = pin
                elif pin == "SI" and SCAN_FLOP.match(master):
                    step = component
                    flops.append(component)
                elif PASS_CELL.match(master) and pin == "A" and step is None:
                    step = component
            if end:
                break
            net = output_net.get(step) if step else None
        found.append((flops, end))
    return found


# ---------------------------------------------------------------- Checks
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print(f"{'pass' if good else 'FAIL'} {name}: {detail}")
        self.failures += not good


def edge_of(design, x, y):
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(report, design, groups):
    for pattern, side in groups:
        names = [name for name in design["pins"] if re.fullmatch(pattern, name)]
        wrong = [name for name in names if edge_of(design, *design["pins"][name][1:]) != side]
        report.item(f"pins/{pattern}", bool(names) and not wrong,
                    f"{len(names)} pins, {len(wrong)} off the {side} edge" + (f" ({wrong[0]})" if wrong else ""))


def check_order(report, design, bus, width, axis_west_to_east=True):
    positions = []
    for bit in range(width):
        pin = design["pins"].get(f"{bus}[{bit}]")
        if pin is None:
            report.item(f"order/{bus}", False, f"{bus}[{bit}] missing")
            return
        positions.append(pin[1])
    ordered = all(a <= b for a, b in zip(positions, positions[1:]))
    report.item(f"order/{bus}", ordered, f"{width} bits {'west to east' if ordered else 'out of order'}")


def check_layers(report, script, low, high):
    text = open(script).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    report.item("layers/signal", bool(match) and match.groups() == (low, high),
                f"{script} routes signals on {'-'.join(match.groups()) if match else 'no set_routing_layers'}, target {low}-{high}")


def utilization(area_report):
    match = re.search(r"Design area (\S+) um\^2 (\d+)% utilization", open(area_report).read())
    if not match:
        raise SystemExit(f"{area_report}: no utilization line")
    return int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--area", help="the placement stage's design-area report (tile)")
    parser.add_argument("--tile-lef", help="the tile's abstract (top)")
    parser.add_argument("--script", required=True, help="the placement script that sets the routing layers")
    parser.add_argument("--utilization", type=float, default=58.0)
    parser.add_argument("--tolerance", type=float, default=4.0)
    arguments = parser.parse_args()
    if arguments.level == "tile" and not arguments.area:
        parser.error("--level tile needs --area")
    if arguments.level == "top" and not arguments.tile_lef:
        parser.error("--level top needs --tile-lef")

    design = read_def(arguments.def_file)
    report = Report()
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units

    if arguments.level == "tile":
        report.item("outline/square", abs(width - height) < 0.01, f"{width:.2f} x {height:.2f} um")
        used = utilization(arguments.area)
        report.item("utilization", abs(used - arguments.utilization) <= arguments.tolerance,
                    f"{used}% placed, target {arguments.utilization}% within {arguments.tolerance} points")
        check_pins(report, design, [(r"win_data\[\d+\]", "north"), (r"coef_data\[\d+\]", "north"),
                                    (r"coef_commit", "north"), (r"dac_data\[\d+\]", "south")])
        check_order(report, design, "dac_data", 144)
        check_layers(report, arguments.script, "M2", "M6")
        flops = [name for name, (master, *_) in design["components"].items() if SCAN_FLOP.match(master)]
        plain = [name for name, (master, *_) in design["components"].items() if master.startswith("DFF")]
        report.item("scan/flops", not plain, f"{len(flops)} scan flops, {len(plain)} plain flops")
        chains = trace_chains(design, 2)
        for index, (members, end) in enumerate(chains):
            report.item(f"scan/chain{index}", bool(members) and end == f"scan_out[{index}]",
                        f"{len(members)} flops, ends at {end}")
        covered = sum(len(members) for members, _ in chains)
        report.item("scan/coverage", covered == len(flops) and len(set(sum((m for m, _ in chains), []))) == covered,
                    f"{covered} of {len(flops)} scan flops on the chains")
    else:
        report.item("outline/aspect", x1 - x0 == 2 * (y1 - y0), f"{width:.3f} x {height:.3f} um, exactly 2:1")
        tile_width, tile_height, tile_pins = read_macro(arguments.tile_lef, units)
        tiles = {name: entry for name, entry in design["components"].items() if entry[0] == "ffe_tile"}
        report.item("tiles/count", len(tiles) == 8, f"{len(tiles)} tiles")
        report.item("tiles/placed", all(entry[1] is not None for entry in tiles.values()), "all placed")
        index_of = {name: int(re.search(r"(\d+)$", name).group(1)) for name in tiles}
        wrong = [name for name, entry in tiles.items() if entry[3] != ("N" if index_of[name] % 2 == 0 else "FS")]
        report.item("tiles/orientation", not wrong,
                    "north row N, south row FS" + (f" ({wrong[0]} is {tiles[wrong[0]][3]})" if wrong else ""))

        columns = defaultdict(list)
        for name, (_, x, y, _) in tiles.items():
            columns[index_of[name] // 2].append((index_of[name], x, y))
        rows_good = all(len(members) == 2 and sorted(members)[0][2] > sorted(members)[1][2]
                        and sorted(members)[0][1] == sorted(members)[1][1] for members in columns.values())
        report.item("tiles/columns", len(columns) == 4 and rows_good, "column c holds tile 2c north of tile 2c+1")

        # Channels between the columns and between the rows
        if len(columns) == 4 and rows_good:
            xs = [sorted(columns[column])[0][1] for column in range(4)]
            gaps = [(b - a - tile_width) / units for a, b in zip(xs, xs[1:])]
            north_y, south_y = sorted(columns[0])[0][2], sorted(columns[0])[1][2]
            gaps.append((north_y - south_y - tile_height) / units)
            report.item("tiles/channels", all(0 < gap <= 12.0 for gap in gaps),
                        "columns " + ", ".join(f"{gap:.3f}" for gap in gaps[:-1]) + f" um, rows {gaps[-1]:.3f} um")
        else:
            report.item("tiles/channels", False, "no array of four columns to measure")

        # Every tile pin, as placed, centred on a track of its layer
        off = []
        for name, (_, x, y, orient) in tiles.items():
            if orient not in ("N", "FS"):
                continue
            for pin, (layer, px0, py0, px1, py1) in tile_pins.items():
                if px1 - px0 <= py1 - py0:
                    axis, centre = "X", x + (px0 + px1) // 2
                else:
                    axis, centre = "Y", y + ((py0 + py1) // 2 if orient == "N" else tile_height - (py0 + py1) // 2)
                if not on_track(design, layer, axis, centre):
                    off.append(f"{name}/{pin}")
        report.item("tiles/pins_on_tracks", bool(tiles) and not off,
                    f"{len(tile_pins) * len(tiles) - len(off)} of {len(tile_pins) * len(tiles)} tile pins on their layer's tracks"
                    + (f" ({off[0]})" if off else ""))

        srams = {name: entry for name, entry in design["components"].items() if entry[0].startswith("fakeram")}
        west = [entry for entry in srams.values() if entry[1] is not None and entry[1] < (x0 + x1) / 2]
        east = [entry for entry in srams.values() if entry[1] is not None and entry[1] >= (x0 + x1) / 2]
        report.item("macros/srams", len(srams) == 6 and len(west) == 3 and len(east) == 3,
                    f"{len(west)} west, {len(east)} east")
        report.item("macros/facing", all(entry[3] in ("FN", "MY") for entry in west) and all(entry[3] == "N" for entry in east),
                    "west SRAMs mirrored to face east, east SRAMs face west")
        check_pins(report, design, [(r"pcs_data\[\d+\]", "north"), (r"pcs_frame", "north"),
                                    (r"ser_data\[\d+\]", "south"), (r"clk", "south"),
                                    (r"trn_\w+(\[\d+\])?", "west"), (r"ring_\w+(\[\d+\])?", "west"),
                                    (r"scan_\w+(\[\d+\])?", "west")])
        check_order(report, design, "pcs_data", 192)
        check_order(report, design, "ser_data", 1152)
        check_layers(report, arguments.script, "M2", "M7")
        m7 = [rect for layer, rect in design["blockages"] if layer == "M7"]
        covered = sum(rect[2] - rect[0] for rect in m7 if rect[1] <= y0 and rect[3] >= y1)
        report.item("m7/kept_free", covered >= (x1 - x0) / 3 - units,
                    f"M7 blockages over the full height cover {covered / units:.1f} of {width:.1f} um")

    print(f"{'FLOORPLAN PASS' if report.failures == 0 else 'FLOORPLAN FAIL'}: {report.failures} misses")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
