#!/usr/bin/env python3
"""Clear the dates of a GDSII stream, so that one layout always gives the same bytes."""

import argparse
import os
import sys
import tempfile

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07

# KLayout writes the merge time into BGNLIB (modification and access) and into every BGNSTR
# (creation and modification). Its own write option for stable output sets all twelve fields to
# zero, and so do we.
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
DATE_BYTES = 24


class StreamError(Exception):
    pass


def clear_dates(data):
    counts = {BGNLIB: 0, BGNSTR: 0, ENDSTR: 0}
    size = len(data)
    if size < 4 or data[2] != HEADER:
        raise StreamError("the stream does not begin with HEADER")

    position = 0
    records = 0
    ended = False
    while position < size:
        if position + 4 > size:
            raise StreamError(f"record header cut off at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        record_type = data[position + 2]
        if length < 4 or length & 1 or position + length > size:
            raise StreamError(f"record of length {length} at byte {position}")
        if record_type in counts:
            counts[record_type] += 1
            if record_type != ENDSTR:
                if length != 4 + DATE_BYTES:
                    raise StreamError(f"{DATED[record_type]} of length {length} at byte {position}")
                data[position + 4:position + length] = bytes(DATE_BYTES)
        position += length
        records += 1
        if record_type == ENDLIB:
            ended = True
            break

    # Padding after ENDLIB is allowed, but only with zero bytes
    if not ended:
        raise StreamError("no ENDLIB record")
    if any(data[position:]):
        raise StreamError(f"data after ENDLIB at byte {position}")
    if counts[BGNLIB] != 1:
        raise StreamError(f"{counts[BGNLIB]} BGNLIB records")
    if counts[BGNSTR] != counts[ENDSTR]:
        raise StreamError(f"{counts[BGNSTR]} BGNSTR but {counts[ENDSTR]} ENDSTR records")
    return records, counts[BGNSTR]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="stream to rewrite in place")
    parser.add_argument("--out", help="write the result here instead")
    args = parser.parse_args()

    try:
        with open(args.gds, "rb") as stream:
            original = stream.read()
        data = bytearray(original)
        records, structures = clear_dates(data)
    except (OSError, StreamError) as error:
        print(f"gds_fix_dates: {args.gds}: {error}", file=sys.stderr)
        return 1

    # A stream without dates is left alone, so that its time stamp does not remake the views
    target = args.out or args.gds
    if target == args.gds and data == original:
        print(f"gds_fix_dates: {target}: {records} records, dates already zero")
        return 0

    # Written beside the target and renamed, so that a failure never leaves half a file
    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(target)), suffix=".gds")
    try:
        with os.fdopen(handle, "wb") as stream:
            stream.write(data)
        os.chmod(temporary, 0o644)
        os.replace(temporary, target)
    except OSError as error:
        os.unlink(temporary)
        print(f"gds_fix_dates: {target}: {error}", file=sys.stderr)
        return 1

    print(f"gds_fix_dates: {target}: {records} records, dates of BGNLIB and {structures} BGNSTR set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
