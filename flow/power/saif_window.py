#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# saif_window.py    Dump begun mid-run cut to its window
# ----------------------------------------------------------------------------
"""Cut a SAIF file whose dump began mid-run down to its window.

The simulator counts toggles from $dumpvars on, but writes DURATION from
time 0 and books the time before $dumpvars as T0 of every net. The window's
start is taken off DURATION and off each T0, which then must stay at or
above zero.
"""

import argparse
import re
import sys

NET = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def fail(message):
    sys.exit(f"saif_window: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start-ns", type=float, required=True, help="time of $dumpvars")
    parser.add_argument("saif", help="SAIF as the simulator wrote it")
    parser.add_argument("out", help="SAIF of the window")
    args = parser.parse_args()

    text = open(args.saif).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    scale = re.search(r"\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)", text)
    if not duration or not scale:
        fail(f"{args.saif}: no DURATION or TIMESCALE")
    total = int(duration.group(1))
    unit = int(scale.group(1)) * UNITS[scale.group(2)]
    start = round(args.start_ns / unit)
    if not 0 <= start < total:
        fail(f"start {args.start_ns} ns lies outside the dump of {total * unit:.3f} ns")

    nets = 0
    lowest = total

    def cut(match):
        nonlocal nets, lowest
        zero, one, floating, unknown = map(int, match.groups())
        if zero + one + floating + unknown != total:
            fail(f"{args.saif}: a net's times add up to {zero + one + floating + unknown}, DURATION is {total}")
        if zero < start:
            fail(f"{args.saif}: a net has T0 {zero}, less than the window's start {start}")
        nets += 1
        lowest = min(lowest, zero - start)
        return f"(T0 {zero - start}) (T1 {one}) (TZ {floating}) (TX {unknown})"

    text = NET.sub(cut, text)
    if nets == 0:
        fail(f"{args.saif}: no net")
    # A net held high through the window (a reset port, say) has T0 equal
    # to the start, so an early start leaves every T0 above zero.
    if lowest != 0:
        fail(f"{args.saif}: every net keeps T0 of {lowest * unit:.3f} ns or more past the start, "
             "so the start is early or no net stays high")
    text = text.replace(duration.group(0), f"(DURATION {total - start})", 1)
    open(args.out, "w").write(text)
    print(f"saif_window: {nets} nets, window {(total - start) * unit:.3f} ns of {args.saif}, "
          f"{start * unit:.3f} ns cut")


if __name__ == "__main__":
    main()
