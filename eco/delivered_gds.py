"""Delivered GDS from a rebuild"""

import argparse
import datetime
import hashlib
import struct
import sys

BGNLIB, BGNSTR = 0x01, 0x05


def records(data):
    """Offset, length and type of each GDS record."""
    offset = 0
    while offset + 4 <= len(data):
        length, kind, _ = struct.unpack(">HBB", data[offset:offset + 4])
        if length < 4:
            sys.exit(f"delivered_gds: FAIL record of {length} bytes at {offset}")
        yield offset, length, kind
        offset += length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="sha256, path, date and delivery a line")
    parser.add_argument("--gds", required=True, help="a rebuilt GDS, named by its path in the record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find this path's delivery
    found = None
    for line in open(args.record):
        words = line.split()
        if words and not words[0].startswith("#") and len(words) >= 4 and words[1] == args.gds:
            found = words
    if found is None:
        sys.exit(f"delivered_gds: FAIL no delivery of {args.gds} in {args.record}")
    recorded, _, date, delivery = found[0], found[1], found[2], " ".join(found[3:])
    stamp = datetime.datetime.fromisoformat(date)
    fields = struct.pack(">6h", stamp.year, stamp.month, stamp.day, stamp.hour, stamp.minute, stamp.second) * 2

    # Restore the delivery dates
    # The write time, in the library and every cell, is the only difference
    # between two streams of one database.
    data = bytearray(open(args.gds, "rb").read())
    dated = 0
    for offset, length, kind in records(data):
        if kind in (BGNLIB, BGNSTR) and length == 28:
            data[offset + 4:offset + 28] = fields
            dated += 1
    actual = hashlib.sha256(data).hexdigest()
    if actual != recorded:
        sys.exit(f"delivered_gds: FAIL {args.gds} dated {date} is {actual}, not the {delivery} GDS ({recorded}); "
                 f"it differs from the delivery beyond its dates")
    with open(args.out, "wb") as handle:
        handle.write(data)
    print(f"delivered_gds: {args.gds} dated {date} in {dated} records is the {delivery} GDS ({actual}), "
          f"written {args.out}")


if __name__ == "__main__":
    main()
