#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py    Hand-off file list with checksums
# ----------------------------------------------------------------------------
"""Checks that every hand-off view of both levels is there and not empty,
then writes manifest.csv with each file's level, kind, corner or mode and
SHA-256."""

import csv
import hashlib
import sys
from pathlib import Path

LEVELS  = ("ffe_tile", "ffe_top")
CORNERS = ("SS", "TT", "FF")
MODES   = ("func", "shift")

# A view whose start, or whose text, lacks its mark is taken as empty.
MARKS = {
    "gds":     (b"\x00\x06\x00\x02", "start"),
    "lef":     (b"MACRO ", "text"),
    "netlist": (b"module ", "text"),
    "liberty": (b"cell (", "text"),
    "spef":    (b"*D_NET ", "text"),
    "sdc":     (b"set_input_delay ", "text"),
    "stub":    (b"module ", "text"),
    "pins":    (b"ser_data[", "text"),
}


def expected(level):
    yield f"{level}.gds", "gds", ""
    yield f"{level}.lef", "lef", ""
    yield f"{level}.v", "netlist", ""
    for corner in CORNERS:
        yield f"{level}_{corner}.lib", "liberty", corner
    for corner in CORNERS:
        yield f"{level}_{corner}.spef", "spef", corner
    for mode in MODES:
        for corner in CORNERS:
            yield f"{level}_{mode}_{corner}.sdc", "sdc", f"{mode} {corner}"
    yield f"{level}_stub.v", "stub", ""
    if level == "ffe_top":
        yield "ser_pin_order.csv", "pins", ""


def digest_and_mark(path, mark, where):
    sha = hashlib.sha256()
    found = False
    tail = b""
    with path.open("rb") as stream:
        first = True
        while chunk := stream.read(1 << 22):
            if first and where == "start":
                found = chunk.startswith(mark)
            first = False
            if where == "text" and not found:
                found = mark in tail + chunk
                tail = chunk[-len(mark):]
            sha.update(chunk)
    return sha.hexdigest(), found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: manifest.py HANDOFF_DIR")
    root = Path(sys.argv[1])
    manifest = root / "manifest.csv"
    manifest.unlink(missing_ok=True)
    rows = []
    faults = []
    for level in LEVELS:
        for name, kind, case in expected(level):
            path = root / level / name
            if not path.is_file():
                faults.append(f"{path}: missing")
                continue
            if path.stat().st_size == 0:
                faults.append(f"{path}: empty")
                continue
            mark, where = MARKS[kind]
            sha, found = digest_and_mark(path, mark, where)
            if not found:
                faults.append(f"{path}: no {mark.decode(errors='replace').strip() or 'header'} in the file")
                continue
            rows.append((f"{level}/{name}", level, kind, case, sha))
    if faults:
        print("\n".join(f"manifest: {fault}" for fault in faults), file=sys.stderr)
        sys.exit(f"manifest: {len(faults)} views missing or empty, no manifest written")

    with manifest.open("w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(("file", "level", "kind", "corner_or_mode", "sha256"))
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files in {manifest}")


if __name__ == "__main__":
    main()
