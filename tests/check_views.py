#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py    Hand-off views against the layout and the RTL
# ----------------------------------------------------------------------------
"""Checks a level's abstract against its routed DEF, a black-box stub against
the RTL's ports, and the timing views against flat timing of the layout.
Every check exits 1 on a mismatch and on anything that it cannot read."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT         = Path(__file__).resolve().parent.parent
TIMING_TCL   = ROOT / "tests" / "view_timing.tcl"
CORNERS      = ["SS", "TT", "FF"]
MACRO_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x256.v", "tb/models/icg_cell.v"]

# Pin outlines and shapes may differ by 1 nm.
SHAPE_TOLERANCE_NM = 1

# A port's slack from the timing view may differ from flat timing by 5 ps or
# by 2% of the flat slack, whichever is larger.
SLACK_TOLERANCE_PS  = 5.0
SLACK_TOLERANCE_PCT = 2.0

# Slacks beyond this are unconstrained.
UNCONSTRAINED_PS = 1e9


class ViewError(Exception):
    pass


# ---------------------------------------------------------------- LEF reading
def read_lef(path, macro):
    """Origin, size, {pin: (direction, [(layer, box in nm)])} and the
    obstructions [(layer, box in nm)] of one macro."""
    words = []
    for line in Path(path).read_text().splitlines():
        words += line.split("#", 1)[0].split()
    at = 0
    found = None
    while at < len(words):
        if words[at] == "MACRO" and words[at + 1] == macro:
            found = at + 2
            break
        at += 1
    if found is None:
        raise ViewError(f"{path}: no MACRO {macro}")

    origin, size, pins, obstructions = (0, 0), None, {}, []
    at = found
    while at < len(words):
        word = words[at]
        if word == "END" and words[at + 1] == macro:
            break
        if word == "ORIGIN":
            origin = (nm(words[at + 1]), nm(words[at + 2]))
            at += 4
        elif word == "SIZE":
            size = (nm(words[at + 1]), nm(words[at + 3]))
            at += 5
        elif word == "PIN":
            name = words[at + 1]
            at, pins[name] = lef_pin(words, at + 2, name, path)
        elif word == "OBS":
            at, obstructions = lef_obstructions(words, at + 1, path)
        else:
            at += 1
    else:
        raise ViewError(f"{path}: MACRO {macro} has no END")
    if size is None:
        raise ViewError(f"{path}: MACRO {macro} has no SIZE")
    return origin, size, pins, obstructions


def lef_obstructions(words, at, path):
    shapes, layer = [], None
    while at < len(words):
        word = words[at]
        if word == "END":
            return at + 1, shapes
        if word == "LAYER" and words[at + 2] == ";":
            layer = words[at + 1]
            at += 3
        elif word == "RECT" and layer is not None:
            if words[at + 1] == "MASK":
                at += 2
            if words[at + 5] != ";":
                raise ViewError(f"{path}: unparsed OBS rectangle on {layer}: {' '.join(words[at:at + 6])}")
            shapes.append((layer, tuple(nm(value) for value in words[at + 1:at + 5])))
            at += 6
        else:
            raise ViewError(f"{path}: OBS holds '{' '.join(words[at:at + 4])}', which this check does not read")
    raise ViewError(f"{path}: OBS has no END")


def lef_pin(words, at, name, path):
    direction, shapes, layer = None, [], None
    while at < len(words):
        word = words[at]
        if word == "END" and words[at + 1] == name:
            if not shapes:
                raise ViewError(f"{path}: pin {name} has no shape")
            return at + 2, (direction, shapes)
        if word == "DIRECTION":
            direction = words[at + 1]
            at += 3
        elif word == "LAYER":
            layer = words[at + 1]
            at += 3
        elif word == "RECT":
            if words[at + 1] == "MASK":
                at += 2
            values = [nm(value) for value in words[at + 1:at + 5]]
            shapes.append((layer, tuple(values)))
            at += 6
        elif word == "POLYGON":
            raise ViewError(f"{path}: pin {name} has a polygon, which this check does not read")
        else:
            at += 1
    raise ViewError(f"{path}: pin {name} has no END")


def nm(text):
    return round(float(text) * 1000)


# ---------------------------------------------------------------- DEF reading
TURNS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def read_def(path):
    """Design name, die box and {pin: (direction, [(layer, box in nm)])}."""
    design, units, die, pins = None, None, None, {}
    inside, statement = False, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise ViewError(f"{path}: DIEAREA is not a rectangle")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            name, pin = def_pin(statement, path)
            pins[name] = pin
            statement = []
        else:
            raise ViewError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise ViewError(f"{path}: no UNITS or DIEAREA ahead of PINS")
    scale = 1000 / units
    die = tuple(round(value * scale) for value in die)
    for name, (direction, shapes) in pins.items():
        pins[name] = (direction, [(layer, tuple(round(value * scale) for value in box)) for layer, box in shapes])
    return design, die, pins


def def_pin(words, path):
    name = words[1]
    direction, shapes, boxes = None, [], []
    at = 2
    while at < len(words):
        word = words[at]
        if word == "DIRECTION":
            direction = words[at + 1]
            at += 2
        elif word == "LAYER":
            layer = words[at + 1]
            numbers = [at + 3, at + 4, at + 7, at + 8]
            if words[at + 2] == "MASK":
                numbers = [index + 2 for index in numbers]
            boxes.append((layer, [int(words[index]) for index in numbers]))
            at = numbers[-1] + 2
        elif word in ("POLYGON", "VIA"):
            raise ViewError(f"{path}: pin {name} has a {word.lower()}, which this check does not read")
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            if orient not in TURNS:
                raise ViewError(f"{path}: pin {name} has orientation {orient}")
            for layer, (x0, y0, x1, y1) in boxes:
                corners = [TURNS[orient](x0, y0), TURNS[orient](x1, y1)]
                xs = sorted(x + cx for cx, _ in corners)
                ys = sorted(y + cy for _, cy in corners)
                shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
            boxes = []
            at += 6
        else:
            at += 1
    if boxes or not shapes:
        raise ViewError(f"{path}: pin {name} is not placed")
    return name, (direction, shapes)


def read_blockages(path):
    """Die box and the routing blockages [(layer, box in nm)] of a DEF."""
    units, die, blockages = None, None, []
    inside, statement = False, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(int(word) for word in words if re.fullmatch(r"-?\d+", word))
                elif words[0] == "BLOCKAGES":
                    inside = True
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[:2] == ["END", "BLOCKAGES"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[:2] == ["-", "LAYER"]:
                layer = statement[2]
                if "POLYGON" in statement:
                    raise ViewError(f"{path}: a blockage on {layer} is a polygon, which this check does not read")
                for at in [index for index, word in enumerate(statement) if word == "RECT"]:
                    numbers = [statement[index] for index in (at + 2, at + 3, at + 6, at + 7)]
                    blockages.append((layer, tuple(int(number) for number in numbers)))
            statement = []
    if units is None or die is None or len(die) != 4:
        raise ViewError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = 1000 / units
    die = tuple(round(value * scale) for value in die)
    return die, [(layer, tuple(round(value * scale) for value in box)) for layer, box in blockages]


# ---------------------------------------------------------------- LEF against DEF
def check_abstract(lef_path, def_path, column_layer=None):
    design, die, def_pins = read_def(def_path)
    origin, size, lef_pins, obstructions = read_lef(lef_path, design)
    faults = []

    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > SHAPE_TOLERANCE_NM or abs(size[1] - height) > SHAPE_TOLERANCE_NM:
        faults.append(f"outline: LEF SIZE {size[0] / 1000:g} x {size[1] / 1000:g} um, "
                      f"DEF die {width / 1000:g} x {height / 1000:g} um")
    if origin != (-die[0], -die[1]):
        faults.append(f"outline: LEF ORIGIN {origin[0] / 1000:g} {origin[1] / 1000:g}, "
                      f"DEF die corner {die[0] / 1000:g} {die[1] / 1000:g}")

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: port of the DEF missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: pin of the LEF that the DEF does not have")

    # LEF shapes are moved by ORIGIN and the DEF's by its die corner
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if def_direction != lef_direction:
            faults.append(f"{name}: direction {lef_direction} in the LEF, {def_direction} in the DEF")
        placed = sorted((layer, (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]))
                        for layer, box in def_shapes)
        abstract = sorted((layer, (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]))
                          for layer, box in lef_shapes)
        fault = compare_shapes(abstract, placed)
        if fault:
            faults.append(f"{name}: {fault}")

    print(f"check_views: abstract {lef_path} against {def_path}")
    print(f"  outline {size[0] / 1000:g} x {size[1] / 1000:g} um, {len(lef_pins)} LEF pins, {len(def_pins)} DEF ports")
    if column_layer:
        faults += check_columns(def_path, column_layer, origin, lef_pins, obstructions)
    return report("abstract", faults)


def check_columns(def_path, layer, origin, lef_pins, obstructions):
    """Faults for every shape of the abstract on the layer that overlaps one
    of the chip's columns, the DEF's blockages on it over the full height."""
    die, blockages = read_blockages(def_path)
    columns = sorted((box[0] - die[0], box[2] - die[0]) for other, box in blockages
                     if other == layer and box[1] <= die[1] and box[3] >= die[3])
    if not columns:
        return [f"columns: no {layer} blockage over the full height in {def_path}, so the columns are unknown"]

    shapes = [("OBS", box) for other, box in obstructions if other == layer]
    shapes += [(f"pin {name}", box) for name, (_, pin_shapes) in lef_pins.items()
               for other, box in pin_shapes if other == layer]
    faults = []
    for owner, box in shapes:
        x0, x1 = box[0] + origin[0], box[2] + origin[0]
        for index, (left, right) in enumerate(columns):
            if min(x1, right) > max(x0, left):
                faults.append(f"{layer} {owner} shape x = {x0 / 1000:g} to {x1 / 1000:g}, "
                              f"y = {(box[1] + origin[1]) / 1000:g} to {(box[3] + origin[1]) / 1000:g} um "
                              f"overlaps column {index} (x = {left / 1000:g} to {right / 1000:g} um)")
    kept = sum(right - left for left, right in columns)
    print(f"  {len(columns)} {layer} columns from the DEF's blockages, {kept / 1000:g} um wide in all; "
          f"{len(shapes)} {layer} shapes in the abstract, {len(faults)} overlaps")
    return faults


def compare_shapes(abstract, placed):
    if len(abstract) != len(placed):
        return f"{len(abstract)} shapes in the LEF, {len(placed)} in the DEF"
    unmatched = list(placed)
    for layer, box in abstract:
        match = next((index for index, (other_layer, other) in enumerate(unmatched)
                      if other_layer == layer and all(abs(a - b) <= SHAPE_TOLERANCE_NM for a, b in zip(box, other))),
                     None)
        if match is None:
            centre = ((box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000)
            near = [f"{other_layer} ({(other[0] + other[2]) / 2000:.3f}, {(other[1] + other[3]) / 2000:.3f})"
                    for other_layer, other in unmatched]
            return (f"LEF shape on {layer} at ({centre[0]:.3f}, {centre[1]:.3f}) um has no DEF shape; "
                    f"DEF has {', '.join(near[:3])}")
        unmatched.pop(match)
    return None


# ---------------------------------------------------------------- Ports
def yosys_ports(top, script, label):
    """[(name, direction, width)] of one module as Yosys reads it."""
    with tempfile.TemporaryDirectory(prefix="check_views_", dir="/tmp") as folder:
        netlist = Path(folder) / "ports.json"
        run = subprocess.run(["yosys", "-q", "-p", f"{script}; write_json {netlist}"],
                             capture_output=True, text=True, cwd=ROOT)
        if run.returncode or not netlist.exists():
            raise ViewError(f"Yosys could not read {label}:\n{(run.stdout + run.stderr).strip()[-2000:]}")
        module = json.loads(netlist.read_text())["modules"].get(top)
    if module is None:
        raise ViewError(f"{label} has no module {top}")
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def check_stub(stub_path, design_path):
    design = json.loads(Path(design_path).read_text())
    top = design["top"]
    faults = []

    # RTL through the RTL reader, the stub through both synthesis readers
    rtl = yosys_ports(top, f"read_slang --top {top} {' '.join(design['files'] + MACRO_MODELS)}", f"the RTL of {top}")
    stub = yosys_ports(top, f"read_verilog -sv {stub_path}", stub_path)
    slang = yosys_ports(top, f"read_slang --top {top} {stub_path}", f"{stub_path} in read_slang")
    if slang != stub:
        faults.append("read_slang and read_verilog read the stub's ports differently")

    # Simulator, every warning on
    lint = subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", top, str(stub_path)],
                          capture_output=True, text=True)
    if lint.returncode:
        faults.append(f"the simulator's lint fails:\n{lint.stderr.strip()[-1500:]}")

    rtl_names = [name for name, _, _ in rtl]
    stub_names = [name for name, _, _ in stub]
    for name in sorted(set(rtl_names) - set(stub_names)):
        faults.append(f"{name}: RTL port missing from the stub")
    for name in sorted(set(stub_names) - set(rtl_names)):
        faults.append(f"{name}: stub port that the RTL does not have")
    rtl_ports = {name: (direction, width) for name, direction, width in rtl}
    for name, direction, width in stub:
        if name not in rtl_ports:
            continue
        if rtl_ports[name][0] != direction:
            faults.append(f"{name}: {direction} in the stub, {rtl_ports[name][0]} in the RTL")
        if rtl_ports[name][1] != width:
            faults.append(f"{name}: {width} bits in the stub, {rtl_ports[name][1]} in the RTL")
    common = [name for name in stub_names if name in rtl_ports]
    if not faults and common != [name for name in rtl_names if name in common]:
        faults.append("ports are not in the RTL's order")

    print(f"check_views: stub {stub_path} against the RTL of {top}")
    print(f"  {len(stub)} ports in the stub, {len(rtl)} in the RTL, {sum(width for _, _, width in rtl)} bits")
    return report("stub", faults)


# ---------------------------------------------------------------- Timing runs
def constraint_copy(level, folder):
    """The level's constraints with no port drivers, and a stand-in for the
    budget helper that counts every port budget from the clock port."""
    target = folder / "constraints"
    target.mkdir(parents=True, exist_ok=True)
    helper_found = False
    for source in sorted((ROOT / "constraints").glob(f"ffe_{level}_*.sdc")):
        lines = []
        for line in source.read_text().splitlines():
            if re.match(r"\s*set_driving_cell\s", line):
                continue
            if re.match(r"\s*source\s+/opt/signoff/sdc\.tcl\s*$", line):
                line = "proc at_mean_arrival {clock} { list -clock $clock }"
                helper_found = True
            lines.append(line)
        (target / source.name).write_text("\n".join(lines) + "\n")
    if not helper_found:
        raise ViewError(f"constraints of {level}: no port budget helper to replace; the copy would not be plain")
    return folder


def wrapper(level, ports, path):
    """One instance of the timing view under a module with the same ports."""
    lines = [f"module ffe_{level}_view ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += [f"  ffe_{level} u_view (", connections, "  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def run_timing(environment, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            run = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(TIMING_TCL)], cwd=ROOT,
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ViewError(f"timing run timed out after {timeout} s, see {log}")
    text = Path(log).read_text()
    if run.returncode or not Path(environment["VIEW_OUT"]).exists():
        tail = [line for line in text.splitlines() if not line.startswith("Warning")][-15:]
        raise ViewError(f"timing run failed, see {log}:\n" + "\n".join(tail))

    # A constraint that names an object the side lacks is dropped there, and
    # the two sides would no longer be timed alike.
    dropped = re.findall(r"^Warning \d+: (\S+\.sdc line \d+, .*)$", text, re.M)
    return time.time() - start, dropped


def read_slacks(path):
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup", "hold"]:
        raise ViewError(f"{path}: not a slack table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise ViewError(f"{path}: unparsed line '{line}'")
        port, direction, setup, hold = fields
        slacks[port] = (direction, slack_value(setup, path), slack_value(hold, path))
    if not slacks:
        raise ViewError(f"{path}: no ports")
    return slacks


def slack_value(text, path):
    try:
        value = float(text)
    except ValueError:
        raise ViewError(f"{path}: slack '{text}' is not a number")
    return None if math.isinf(value) or abs(value) >= UNCONSTRAINED_PS else value


# ---------------------------------------------------------------- Timing view against flat timing
def check_timing(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    level = args.level
    ports = yosys_ports(f"ffe_{level}", f"read_verilog -sv {args.stub}", args.stub)
    wrapper(level, ports, out / f"ffe_{level}_view.v")
    sdc_dir = constraint_copy(level, out / "sdc") if not args.sdc else out

    for pattern in [args.lib, args.tile_spef] + ([args.top_spef] if level == "top" else []) + [args.sdc or ""]:
        if not pattern:
            continue
        for corner in args.corners:
            if not Path(pattern.format(corner=corner)).is_file():
                raise ViewError(f"{pattern.format(corner=corner)} is missing")
    for path in [args.tile_netlist] + ([args.top_netlist] if level == "top" else []):
        if not Path(path).is_file():
            raise ViewError(f"{path} is missing")

    # A hand-off written again during the runs would mix two versions
    inputs = sorted({str(Path(pattern.format(corner=corner)).resolve())
                     for pattern in [args.lib, args.tile_spef, args.tile_netlist, args.sdc or "",
                                     args.top_spef or "", args.top_netlist or ""] if pattern
                     for corner in args.corners})
    stamps = {path: (Path(path).stat().st_size, Path(path).stat().st_mtime_ns) for path in inputs}

    jobs = []
    for corner in args.corners:
        for side in ("model", "flat"):
            environment = dict(os.environ,
                               VIEW_LEVEL=level, VIEW_SIDE=side, VIEW_CORNER=corner,
                               VIEW_OUT=str(out / f"{side}_{corner}.tsv"), VIEW_SDC_DIR=str(sdc_dir),
                               VIEW_SDC=str(Path(args.sdc.format(corner=corner)).resolve()) if args.sdc else "",
                               VIEW_LIB=str(Path(args.lib.format(corner=corner)).resolve()),
                               VIEW_WRAPPER=str(out / f"ffe_{level}_view.v"),
                               VIEW_TILE_NETLIST=str(Path(args.tile_netlist).resolve()),
                               VIEW_TILE_SPEF=str(Path(args.tile_spef.format(corner=corner)).resolve()),
                               VIEW_TOP_NETLIST=str(Path(args.top_netlist).resolve()) if args.top_netlist else "",
                               VIEW_TOP_SPEF=str(Path(args.top_spef.format(corner=corner)).resolve())
                               if args.top_spef else "")
            Path(environment["VIEW_OUT"]).unlink(missing_ok=True)
            jobs.append((corner, side, environment, out / f"{side}_{corner}.log"))

    # Each run takes one thread; at most args.jobs run side by side
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(corner, side): pool.submit(run_timing, environment, log, args.timeout)
                   for corner, side, environment, log in jobs}
        try:
            results = {key: future.result() for key, future in futures.items()}
        except ViewError:
            pool.shutdown(wait=True, cancel_futures=True)
            raise
    changed = [path for path in inputs if (Path(path).stat().st_size, Path(path).stat().st_mtime_ns) != stamps[path]]
    if changed:
        raise ViewError(f"inputs changed during the runs: {', '.join(changed)}")

    print(f"check_views: timing views of ffe_{level} against flat timing of the layout")
    print(f"  tolerance {SLACK_TOLERANCE_PS:g} ps or {SLACK_TOLERANCE_PCT:g}% of the flat slack, whichever is larger")
    if args.skip_ports:
        if not args.skip_reason:
            raise ViewError("ports are left out of the comparison without a reason")
        print(f"  not compared: {', '.join(args.skip_ports)} ({args.skip_reason})")
    seconds = {key: result[0] for key, result in results.items()}
    faults = [f"{corner} {side}: constraint dropped, {line}"
              for (corner, side), (_, dropped) in results.items() for line in dropped]
    for corner in args.corners:
        model = read_slacks(out / f"model_{corner}.tsv")
        flat = read_slacks(out / f"flat_{corner}.tsv")
        faults += compare_slacks(corner, model, flat, seconds[(corner, "model")], seconds[(corner, "flat")],
                                 args.show, out / f"compare_{corner}.tsv", set(args.skip_ports))
    return report("timing", faults)


def compare_slacks(corner, model, flat, model_seconds, flat_seconds, show, table, skipped=()):
    faults, rows = [], []
    for port in sorted(set(skipped) - set(model) - set(flat)):
        faults.append(f"{corner} {port}: left out of the comparison, but no such port")
    model = {port: value for port, value in model.items() if port not in skipped}
    flat = {port: value for port, value in flat.items() if port not in skipped}
    for port in sorted(set(model) - set(flat)):
        faults.append(f"{corner} {port}: in the timing view only")
    for port in sorted(set(flat) - set(model)):
        faults.append(f"{corner} {port}: in the layout only")

    compared, worst = 0, {"setup": (0.0, ""), "hold": (0.0, "")}
    for port in sorted(set(model) & set(flat)):
        direction = flat[port][0]
        if model[port][0] != direction:
            faults.append(f"{corner} {port}: {model[port][0]} in the view, {direction} in the layout")
        for index, check in ((1, "setup"), (2, "hold")):
            view, layout = model[port][index], flat[port][index]
            if view is None and layout is None:
                continue
            if view is None or layout is None:
                faults.append(f"{corner} {port} {check}: {'unconstrained' if view is None else f'{view:.1f} ps'} "
                              f"in the view, {'unconstrained' if layout is None else f'{layout:.1f} ps'} flat")
                continue
            compared += 1
            difference = view - layout
            allowed = max(SLACK_TOLERANCE_PS, SLACK_TOLERANCE_PCT / 100 * abs(layout))
            rows.append((abs(difference) - allowed, port, direction, check, view, layout, difference, allowed))
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > allowed:
                faults.append(f"{corner} {port} {check}: {view:.1f} ps in the view, {layout:.1f} ps flat, "
                              f"{difference:+.1f} ps against {allowed:.1f} ps allowed")

    rows.sort(reverse=True)
    with open(table, "w") as handle:
        handle.write("port\tdirection\tcheck\tview_ps\tflat_ps\tdifference_ps\tallowed_ps\n")
        for _, port, direction, check, view, layout, difference, allowed in rows:
            handle.write(f"{port}\t{direction}\t{check}\t{view:.2f}\t{layout:.2f}\t{difference:+.2f}\t{allowed:.2f}\n")
    if compared == 0:
        faults.append(f"{corner}: no port slack to compare")

    print(f"  {corner}: worst differences (view minus flat)")
    print(f"    {'port':<20} {'check':<6} {'view':>9} {'flat':>9} {'diff':>8} {'allowed':>8}")
    for _, port, direction, check, view, layout, difference, allowed in rows[:show]:
        print(f"    {port:<20} {check:<6} {view:9.1f} {layout:9.1f} {difference:+8.1f} {allowed:8.1f}")
    verdict = "FAIL" if [fault for fault in faults if fault.startswith(corner)] else "pass"
    print(f"  {corner}: {compared} slacks compared, worst setup {worst['setup'][0]:+.1f} ps ({worst['setup'][1]}), "
          f"worst hold {worst['hold'][0]:+.1f} ps ({worst['hold'][1]}), "
          f"runs {model_seconds:.0f} s view and {flat_seconds:.0f} s flat: {verdict}")
    return faults


# ---------------------------------------------------------------- Verdict
def report(name, faults):
    if faults:
        for fault in faults[:25]:
            print(f"  {fault}")
        if len(faults) > 25:
            print(f"  ... and {len(faults) - 25} more")
        print(f"check_views: {name}: FAIL, {len(faults)} faults")
        return False
    print(f"check_views: {name}: pass")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    checks = parser.add_subparsers(dest="check", required=True)

    abstract = checks.add_parser("abstract", help="LEF against the routed DEF")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--columns", metavar="LAYER",
                          help="layer of the chip's columns, read from the DEF's blockages over the full height")

    stub = checks.add_parser("stub", help="black-box stub against the RTL's ports")
    stub.add_argument("--stub", required=True)
    stub.add_argument("--design", required=True, help="design description (designs/NAME.json)")

    timing = checks.add_parser("timing", help="timing views against flat timing of the layout")
    timing.add_argument("--level", choices=["tile", "top"], required=True)
    timing.add_argument("--lib", required=True, help="timing view, {corner} for the corner")
    timing.add_argument("--stub", required=True, help="port list of the level")
    timing.add_argument("--tile-netlist", required=True)
    timing.add_argument("--tile-spef", required=True, help="{corner} for the corner")
    timing.add_argument("--top-netlist")
    timing.add_argument("--top-spef", help="{corner} for the corner")
    timing.add_argument("--sdc", help="constraints with plain numbers, {corner} for the corner; "
                        "without it a copy of the level's own")
    timing.add_argument("--corners", nargs="+", default=CORNERS)
    timing.add_argument("--out", required=True)
    timing.add_argument("--jobs", type=int, default=2, help="timing runs side by side, one thread each")
    timing.add_argument("--timeout", type=int, default=3600, help="seconds for one timing run")
    timing.add_argument("--show", type=int, default=5, help="worst differences printed per corner")
    timing.add_argument("--skip-ports", nargs="*", default=[], help="ports left out of the comparison")
    timing.add_argument("--skip-reason", default="", help="why they are left out, printed with them")
    args = parser.parse_args()

    for tool in ("yosys", "verilator", "sta"):
        if shutil.which(tool) is None:
            sys.exit(f"check_views: FAIL: {tool} is not on the PATH")
    if args.check == "timing" and args.level == "top" and not (args.top_netlist and args.top_spef):
        sys.exit("check_views: FAIL: the top needs --top-netlist and --top-spef")

    try:
        if args.check == "abstract":
            passed = check_abstract(args.lef, args.def_file, args.columns)
        elif args.check == "stub":
            passed = check_stub(args.stub, args.design)
        else:
            passed = check_timing(args)
    except (OSError, ViewError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"check_views: {args.check}: FAIL: {error}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
