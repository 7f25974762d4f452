#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_obstructions.py    Top abstract with its routing layers opened
# ----------------------------------------------------------------------------
"""Rewrite the obstructions of an abstract LEF written shape by shape.

The layers named by --closed are obstructed over the whole outline, since
the chip routes nothing there. Every other layer keeps the block's own
shapes, so that the M7 tracks kept free for the chip and the gaps between
the M8 and M9 straps stay open in the abstract.
"""

import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def rewrite(text, closed):
    size = SIZE.search(text)
    if not size:
        raise SystemExit("lef_obstructions: no SIZE in the macro")
    width, height = size.groups()

    lines = text.splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
        end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")
    except StopIteration:
        raise SystemExit("lef_obstructions: no OBS section")

    # Shapes of each layer, in the order written
    order, shapes, layer = [], {}, None
    for line in lines[start + 1:end]:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            if layer not in shapes:
                order.append(layer)
                shapes[layer] = []
        elif line.strip():
            if layer is None:
                raise SystemExit(f"lef_obstructions: shape before any layer: {line.strip()}")
            shapes[layer].append(line)

    missing = [name for name in closed if name not in shapes]
    order += missing
    body = ["  OBS"]
    for name in order:
        body.append(f"    LAYER {name} ;")
        if name in closed:
            body.append(f"     RECT  0 0 {width} {height} ;")
        else:
            body.extend(shapes[name])
    body.append("  END")
    return "\n".join(lines[:start] + body + lines[end + 1:]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--closed", required=True, help="layers obstructed whole, separated by commas")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    closed = [name for name in arguments.closed.split(",") if name]
    with open(arguments.source) as handle:
        text = handle.read()
    with open(arguments.target, "w") as handle:
        handle.write(rewrite(text, closed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
