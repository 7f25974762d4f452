#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt_share.py    Threshold-voltage share of placed standard cells
# ----------------------------------------------------------------------------
"""Report the share of standard cells of each threshold flavour.

ASAP7 names the flavour in the cell's suffix (_L, _R, _SL, _SRAM). Placed
standard cells are counted; fill, tap and decap cells and macros are not.
The check fails when the SLVT share exceeds the limit, and when there is
nothing to count.
"""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(FILLER|FILL|TAPCELL|DECAP)", re.I)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


# ---------------------------------------------------------------- Reading
def def_cells(path):
    """Masters of the placed components, and the count of unplaced ones."""
    masters, unplaced = [], 0
    inside, statement = False, ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return masters, unplaced
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            tokens = statement.split()
            statement = ""
            if tokens[0] != "-" or len(tokens) < 3:
                continue
            if "PLACED" in tokens or "FIXED" in tokens or "COVER" in tokens:
                masters.append(tokens[2])
            else:
                unplaced += 1
    raise ValueError(f"{path}: no complete COMPONENTS section")


def netlist_cells(path):
    text = Path(path).read_text()
    masters = [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
    if not masters:
        raise ValueError(f"{path}: no cell instances")
    return masters, 0


# ---------------------------------------------------------------- Counting
def count(masters):
    flavours = {name: 0 for name in FLAVOURS.values()}
    skipped = {"fill, tap and decap": 0, "macros": 0}
    unknown = {}
    for master in masters:
        match = STANDARD.search(master)
        if match and PHYSICAL.match(master):
            skipped["fill, tap and decap"] += 1
        elif not match:
            skipped["macros"] += 1
        elif match.group(1) in FLAVOURS:
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    return flavours, skipped, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="gate-level Verilog")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        masters, unplaced = def_cells(args.def_file) if args.def_file else netlist_cells(args.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"check_vt_share: FAIL: {error}")
    flavours, skipped, unknown = count(masters)
    total = sum(flavours.values())

    print(f"check_vt_share: {args.def_file or args.netlist}")
    print(f"  {'flavour':<8} {'cells':>8} {'share':>8}")
    for name, cells in flavours.items():
        share = 100.0 * cells / total if total else 0.0
        print(f"  {name:<8} {cells:>8} {share:>7.2f}%")
    print(f"  {'total':<8} {total:>8}")
    for name, cells in skipped.items():
        print(f"  not counted: {cells} {name}")
    if unplaced:
        print(f"  not counted: {unplaced} unplaced components")

    if unknown:
        sys.exit(f"check_vt_share: FAIL: cells of no known flavour: {', '.join(sorted(unknown))}")
    if total == 0:
        sys.exit("check_vt_share: FAIL: no standard cells counted")
    slvt = 100.0 * flavours["SLVT"] / total
    if slvt > args.max_slvt:
        sys.exit(f"check_vt_share: FAIL: SLVT share {slvt:.2f}% exceeds {args.max_slvt:g}%")
    print(f"check_vt_share: pass: SLVT share {slvt:.2f}% within {args.max_slvt:g}%")


if __name__ == "__main__":
    main()
