#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py    Serializer pin order from the routed top DEF
# ----------------------------------------------------------------------------
"""Writes one row for each ser_data bit of the routed top, in bit order, and
fails if a bit is missing, off the south edge or out of order."""

import argparse
import sys
from pathlib import Path

SLOTS      = 96
SLOT_BITS  = 12
CODE_BITS  = 5
TILES      = 8
TILE_SYMS  = 12
PORT       = "ser_data"
COLUMNS    = ["bit", "slot", "symbol", "field", "line", "pin", "layer", "x_um", "y_um"]

# Shape corner (x, y) turned by a DEF orientation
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


class LayoutError(Exception):
    pass


# ---------------------------------------------------------------- DEF pins
def read_pins(path):
    """Units, die box and {pin: [(layer, box)]}; reading stops at END PINS."""
    units, die, pins = None, None, {}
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
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = tuple(numbers[:4])
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            name, shapes = pin_shapes(statement)
            pins[name] = shapes
            statement = []
        else:
            raise LayoutError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA ahead of PINS")
    return units, die, pins


def pin_shapes(words):
    name = words[1]
    shapes, layer, boxes = [], None, []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            numbers = [int(words[at]) for at in (index + 3, index + 4, index + 7, index + 8)]
            boxes.append((layer, numbers))
            index += 10
            continue
        if word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient not in TURNS:
                raise LayoutError(f"pin {name}: orientation {orient} not known")
            for layer, (x0, y0, x1, y1) in boxes:
                corners = [TURNS[orient](x0, y0), TURNS[orient](x1, y1)]
                xs = sorted(x + cx for cx, _ in corners)
                ys = sorted(y + cy for _, cy in corners)
                shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
            boxes = []
            index += 6
            continue
        index += 1
    if boxes:
        raise LayoutError(f"pin {name}: shape without a placement")
    return name, shapes


# ---------------------------------------------------------------- Slot map
def bit_meaning(bit):
    """Slot, symbol, field and line of one ser_data bit, as the RTL maps them."""
    slot, within = divmod(bit, SLOT_BITS)
    symbol = TILE_SYMS * (slot % TILES) + slot // TILES
    if within < CODE_BITS:
        return slot, symbol, "code", within
    return slot, symbol, "therm", within - CODE_BITS


def pin_rows(units, die, pins):
    rows, errors = [], []
    previous = None
    names = [f"{PORT}[{bit}]" for bit in range(SLOTS * SLOT_BITS)]
    for bit, name in enumerate(names):
        shapes = pins.get(name)
        if not shapes:
            errors.append(f"{name}: missing or unplaced")
            continue
        if len(shapes) != 1:
            errors.append(f"{name}: {len(shapes)} shapes, one expected")
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        if y0 != die[1]:
            errors.append(f"{name}: not on the south edge (lower edge at y = {y0 / units:.3f} um)")
            continue
        centre_x = (x0 + x1) / 2
        if previous is not None and centre_x <= previous:
            errors.append(f"{name}: out of order, x = {centre_x / units:.3f} um is not east of the bit before")
        previous = centre_x
        slot, symbol, field, line = bit_meaning(bit)
        rows.append([bit, slot, symbol, field, line, name, layer,
                     f"{centre_x / units:.3f}", f"{(y0 + y1) / 2 / units:.3f}"])
    expected = set(names)
    errors += [f"{name}: not a bit of the port" for name in sorted(pins)
               if name.startswith(PORT + "[") and name not in expected]
    return rows, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--out", action="append", required=True, help="CSV to write, may be given more than once")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        rows, errors = pin_rows(units, die, pins)
    except (OSError, LayoutError, ValueError, IndexError) as error:
        sys.exit(f"pin_order: FAIL: {error}")
    if errors:
        for error in errors[:20]:
            print(f"  {error}")
        sys.exit(f"pin_order: FAIL: {len(errors)} faults in {args.def_file}")

    body = [",".join(COLUMNS)] + [",".join(str(value) for value in row) for row in rows]
    for path in args.out:
        title = f"# {Path(path).name}    Serializer pin order, generated by flow/handoff/pin_order.py"
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join([title] + body) + "\n")
    print(f"pin_order: {len(rows)} bits from x = {rows[0][7]} to {rows[-1][7]} um, written to {', '.join(args.out)}")


if __name__ == "__main__":
    main()
