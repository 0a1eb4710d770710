#!/usr/bin/env python3
"""Copy a GDSII file with every library and structure date set to one fixed time."""
import argparse
import os
import struct
import sys
import time

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def fixed_date():
    # SOURCE_DATE_EPOCH is the reproducible-build convention; without it the dates are the epoch
    stamp = time.gmtime(int(os.environ.get("SOURCE_DATE_EPOCH", "0")))
    fields = (stamp.tm_year, stamp.tm_mon, stamp.tm_mday, stamp.tm_hour, stamp.tm_min, stamp.tm_sec)
    return struct.pack(">12h", *fields, *fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    try:
        with open(args.source, "rb") as stream:
            data = bytearray(stream.read())
    except OSError as error:
        print(f"gds date: FAIL: {args.source}: {error.strerror}")
        return 1

    date = fixed_date()
    position = 0
    dates = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            print(f"gds date: FAIL: {args.source}: record of length {length} at byte {position}")
            return 1
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                print(f"gds date: FAIL: {args.source}: date record of length {length} at byte {position}")
                return 1
            data[position + 4:position + 28] = date
            dates += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended or dates == 0:
        print(f"gds date: FAIL: {args.source}: no ENDLIB record or no dates")
        return 1

    with open(args.target, "wb") as stream:
        stream.write(data)
    print(f"gds date: {args.target}: {dates} dates set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
