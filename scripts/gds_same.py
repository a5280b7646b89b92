#!/usr/bin/env python3
"""Two GDS files equal record by record, except the dates of the library and its cells."""

import struct
import sys

# BGNLIB and BGNSTR carry the time of writing and of last access
DATED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_same: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_same: {path} has a bad record length {length} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:
            return
    sys.exit(f"gds_same: {path} has no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_same.py A.gds B.gds")
    first, second = sys.argv[1:]
    count = 0
    dated = 0
    pairs = zip(records(first), records(second))
    for (offset, kind, body), (_, other_kind, other_body) in pairs:
        count += 1
        if kind != other_kind or (kind not in DATED and body != other_body):
            sys.exit(f"gds_same: DIFFERENT at record {count} (byte {offset} of {first})")
        if kind in DATED:
            if len(body) != len(other_body):
                sys.exit(f"gds_same: DIFFERENT dated record {count} (byte {offset} of {first})")
            dated += body != other_body
    for path, extra in ((first, records(first)), (second, records(second))):
        if sum(1 for _ in extra) != count:
            sys.exit(f"gds_same: DIFFERENT record counts ({path})")
    print(f"gds_same: SAME {count} records; {dated} dated records differ only in their dates")


if __name__ == "__main__":
    main()
