#!/usr/bin/env python3
"""Table of a floorplan study, from the logs and reports of its layout runs.

    study_summary.py NAME=FOLDER [NAME=FOLDER ...]

Each FOLDER is a top build folder (TOP_BUILD) that reached the global-route
stage. For each it prints the outline, each band's placed utilization and
horizontal track usage, the global-route overflow by layer and region, and
setup WNS and TNS at SS after placement and on the repaired global routes.
A figure that a log does not give fails the script.
"""

import re
import sys


def grab(pattern, text, what, flags=0):
    found = re.findall(pattern, text, flags)
    if not found:
        raise SystemExit(f"study_summary: no {what}")
    return found[-1]


def study(name, folder):
    floorplan = open(f"{folder}/floorplan.log").read()
    place = open(f"{folder}/place.log").read()
    groute = open(f"{folder}/groute.log").read()
    die = grab(r"outline: die ([\d.]+) x ([\d.]+) um", floorplan, "outline")
    bands = grab(r"outline: bands north ([\d.]+) south ([\d.]+) west ([\d.]+) east ([\d.]+) um", floorplan, "bands")
    width, height = float(die[0]), float(die[1])
    row = {"name": name, "die": f"{width:.2f} x {height:.2f}", "area": width * height,
           "north": float(bands[0]), "south": float(bands[1])}
    # Placed utilization of each band (the last report, after repair)
    for band in ("north", "south", "west", "east", "channels"):
        row[f"util_{band}"] = float(grab(rf"bands: {band}\s+\d+ cells\s+[\d.]+ um2 of\s+[\d.]+ um2 rows,\s+([\d.]+)%", place,
                                         f"{band} utilization in {folder}/place.log"))
    row["place_wns"] = float(grab(r"worst slack max (-?[\d.]+)", place, "placed WNS"))
    row["place_tns"] = float(grab(r"tns max (-?[\d.]+)", place, "placed TNS"))
    setup = grab(r"global route: worst slack max (-?[\d.]+), tns max (-?[\d.]+), worst slack min (-?[\d.]+)", groute,
                 "repaired global-route slack")
    row["groute_wns"], row["groute_tns"] = float(setup[0]), float(setup[1])
    # Track usage of the bands on the final global route
    for band in ("north", "south"):
        usage = grab(rf"^{band}\s+[\d.]+\s+.*?\s([\d.]+)%\s+([\d.]+)%\s+([\d.]+)%$", groute, f"{band} track usage", re.M)
        row[f"tracks_{band}"] = float(usage[1])
        row[f"derated_{band}"] = float(usage[2])
    # Overflow by layer: the last congestion table of the log
    table = groute.split("Final congestion report:")[-1]
    overflow = {}
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        overflow[layer] = int(grab(rf"^{layer}\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", table, f"{layer} overflow", re.M))
    row["overflow"] = overflow
    row["total"] = int(grab(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", table, "total overflow", re.M))
    return row


def main():
    rows = [study(*argument.split("=", 1)) for argument in sys.argv[1:]]
    if not rows:
        raise SystemExit(__doc__)
    print(f"{'study':6} {'die (um)':17} {'um2':>7} {'N/S band':>11} {'util N/S/W/E %':>20} "
          f"{'tracks N/S %':>13} {'derated N/S %':>14} {'overflow M2/M3/M4/M5/M6/M7 = total':>40} "
          f"{'placed WNS/TNS':>15} {'groute WNS/TNS':>15}")
    for row in rows:
        layers = "/".join(str(row["overflow"][layer]) for layer in ("M2", "M3", "M4", "M5", "M6", "M7"))
        print(f"{row['name']:6} {row['die']:17} {row['area']:7.0f} {row['north']:5.2f}/{row['south']:5.2f} "
              f"{row['util_north']:4.1f}/{row['util_south']:4.1f}/{row['util_west']:4.1f}/{row['util_east']:4.1f}"
              f"{'':>1} {row['tracks_north']:5.1f}/{row['tracks_south']:5.1f} {row['derated_north']:6.1f}/{row['derated_south']:6.1f} "
              f"{layers + ' = ' + str(row['total']):>40} {row['place_wns']:6.1f}/{row['place_tns']:<7.1f} "
              f"{row['groute_wns']:6.1f}/{row['groute_tns']:<7.1f}")


if __name__ == "__main__":
    main()
