#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_time.py    GDS library and structure dates set to zero
# ----------------------------------------------------------------------------
"""Sets the modification and access dates of the BGNLIB and BGNSTR records of
a GDSII file to zero, in place, so that a stream of the same layout is equal
byte for byte. Exits 1 and leaves the file as it was if it is not a
well-formed GDSII stream."""

import os
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR, ENDSTR = 0x00, 0x01, 0x04, 0x05, 0x07
INT16 = 0x02
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
DATE_BYTES = 24


class NotGds(Exception):
    pass


# ---------------------------------------------------------------- Records
def zero_dates(data):
    """Returns a copy of the stream with every date zeroed, and the number of
    structures."""
    out = bytearray(data)
    offset = 0
    expected_first = [HEADER, BGNLIB]
    open_structure = False
    structures = 0
    while True:
        if offset + 4 > len(data):
            raise NotGds(f"stream ends at byte {offset} without ENDLIB")
        length, kind, data_type = struct.unpack_from(">HBB", data, offset)
        if length < 4 or length % 2:
            raise NotGds(f"record of length {length} at byte {offset}")
        if offset + length > len(data):
            raise NotGds(f"record at byte {offset} runs past the end of the file")
        if expected_first:
            if kind != expected_first.pop(0):
                raise NotGds(f"record 0x{kind:02x} at byte {offset}, where a GDSII stream starts with HEADER and BGNLIB")
        if kind in DATED:
            if length != 4 + DATE_BYTES or data_type != INT16:
                raise NotGds(f"{DATED[kind]} at byte {offset} has length {length} and data type {data_type}")
            if kind == BGNSTR:
                if open_structure:
                    raise NotGds(f"BGNSTR at byte {offset} inside another structure")
                open_structure = True
                structures += 1
            out[offset + 4:offset + length] = bytes(DATE_BYTES)
        elif kind == ENDSTR:
            if not open_structure:
                raise NotGds(f"ENDSTR at byte {offset} outside a structure")
            open_structure = False
        offset += length
        if kind == ENDLIB:
            break
    if open_structure:
        raise NotGds("ENDLIB inside a structure")
    # Some writers pad the stream with zeros to a whole block.
    if any(data[offset:]):
        raise NotGds(f"data after ENDLIB at byte {offset}")
    return bytes(out), structures


# ---------------------------------------------------------------- Main
def main(paths):
    if not paths:
        print("usage: gds_time.py FILE.gds ...", file=sys.stderr)
        return 1
    for path in paths:
        try:
            with open(path, "rb") as stream:
                data = stream.read()
            fixed, structures = zero_dates(data)
        except (OSError, NotGds) as error:
            print(f"gds_time: {path}: {error}", file=sys.stderr)
            return 1
        if fixed != data:
            # Written beside the file and renamed, so that a failed write
            # never leaves half a GDS behind.
            temporary = path + ".tmp"
            with open(temporary, "wb") as stream:
                stream.write(fixed)
            os.replace(temporary, path)
        print(f"gds_time: {path}: library and {structures} structures dated zero")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
