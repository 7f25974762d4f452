#!/usr/bin/env python3
"""Worst end of each reading of the top's hold ECO rounds.

Reads the tables that flow/top/eco_reading.tcl writes (END<tab>SLACK_PS, ends
within reach only) for the first round ("eco") and the mended database
("after"), and prints the worst end of each. A missing table, a line that is
not understood or an empty table stops it with an error. It judges nothing:
sign-off and the flat timing check (make check-flat) do.
"""
import pathlib
import re
import sys

LINE = re.compile(r"^(\S+)\t(-?[0-9.]+)$")
TABLES = [
    ("alone_hold_FF", "hold at FF, one corner, via resistance (as sign-off reads)"),
    ("flat_hold_FF", "hold at FF, flat through the tiles (as the flat check reads)"),
    ("alone_setup_SS", "setup at SS, one corner, via resistance"),
]


def worst(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"eco_summary: {path}:{number}: line not understood: {line!r}")
        rows.append((float(match.group(2)), match.group(1)))
    if not rows:
        sys.exit(f"eco_summary: {path}: no end")
    return min(rows), len(rows)


def main():
    folder = pathlib.Path(sys.argv[1])
    for label in ("eco", "after"):
        for table, meaning in TABLES:
            for mode in ("func", "free"):
                path = folder / f"{label}_{table}_{mode}.tsv"
                if not path.is_file():
                    sys.exit(f"eco_summary: {path} is missing")
                (slack, end), count = worst(path)
                print(f"{label:5} {table:14} {mode:4}  {slack:8.2f} ps  {end}  ({count} ends in reach; {meaning})")


if __name__ == "__main__":
    main()
