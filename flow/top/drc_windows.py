#!/usr/bin/env python3
"""The DRC windows that sign-off drew in each of several runs.

    drc_windows.py DIE_W DIE_H NAME=FOLDER [NAME=FOLDER ...]

FOLDER is a sign-off run's drc folder, which holds the windowN.gds that the
deck ran on. Each window is read with KLayout for its outline (the largest of
its layers' outlines that stays near the window) and named by the square of the die's 10 um grid that
its middle falls in, and the script prints, for each run,
the windows drawn, the distinct squares that they fall on and their spread
over the die, then how many squares the runs drew in all and how many more
than one drew. Windows of one run can share a square where they do not sit
on the 10 um grid. A folder without windows
fails the script.
"""

import glob
import re
import sys

import klayout.db as kdb

GRID = 10.0


def windows(folder):
    found = {}
    files = 0
    for path in sorted(glob.glob(f"{folder}/window*.gds"), key=lambda p: int(re.search(r"(\d+)\.gds$", p).group(1))):
        layout = kdb.Layout()
        layout.read(path)
        cell = layout.top_cell()
        # Straps and the outline run past the window, so the window with its
        # margin is the largest outline of any layer that stays within
        # 3 grid squares each way, and its middle names its square.
        boxes = []
        for index in layout.layer_indexes():
            box = kdb.Region(cell.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if not box.empty() and box.width() <= 3 * GRID and box.height() <= 3 * GRID:
                boxes.append(box)
        if not boxes:
            raise SystemExit(f"drc_windows: {path} has no layer confined to the window")
        box = max(boxes, key=lambda b: b.width() * b.height())
        key = (int(box.center().x // GRID), int(box.center().y // GRID))
        found[key] = path
        files += 1
    if not found:
        raise SystemExit(f"drc_windows: no windows in {folder}")
    return found, files


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(-(-width // GRID)), int(-(-height // GRID))
    runs = [argument.split("=", 1) for argument in sys.argv[3:]]
    drawn = {}
    counts = {}
    for name, folder in runs:
        found, counts[name] = windows(folder)
        drawn[name] = set(found)
    print(f"die {width} x {height} um: {columns} x {rows} = {columns * rows} windows of {GRID:.0f} um")
    for name, keys in drawn.items():
        xs = sorted({x for x, _ in keys})
        ys = sorted({y for _, y in keys})
        print(f"{name}: {counts[name]} windows on {len(keys)} distinct squares, in {len(xs)} of {columns} columns "
              f"and {len(ys)} of {rows} rows")
    union = set().union(*drawn.values())
    shared = {key for key in union if sum(key in keys for keys in drawn.values()) > 1}
    print(f"all runs: {len(union)} distinct squares ({100.0 * len(union) / (columns * rows):.1f}% of the die), "
          f"{len(shared)} drawn by more than one run")


if __name__ == "__main__":
    main()
