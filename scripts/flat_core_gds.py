#!/usr/bin/env python3
"""Re-dated copy of a block's GDS"""
import hashlib
import struct
import sys
import time


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, copy = sys.argv[1], sys.argv[2]
    data = bytearray(open(source, "rb").read())
    length, record, _ = struct.unpack(">HBB", data[0:4])
    if record != 0x00:
        sys.exit(f"flat_core_gds: {source}: first record is 0x{record:02x}, not HEADER")
    start = length
    length, record, kind = struct.unpack(">HBB", data[start:start + 4])
    if record != 0x01 or kind != 0x02 or length != 28:
        sys.exit(f"flat_core_gds: {source}: second record is 0x{record:02x} of {length} bytes, not a 28-byte BGNLIB")
    dates = slice(start + 4, start + 28)
    old = struct.unpack(">12H", data[dates])
    now = time.gmtime()
    stamp = struct.pack(">6H", now.tm_year, now.tm_mon, now.tm_mday, now.tm_hour, now.tm_min, now.tm_sec)
    if stamp * 2 == bytes(data[dates]):
        sys.exit(f"flat_core_gds: {source}: already carries this second's date; run again")
    # Re-date the copy, because sign-off passes a block whose GDS a passed run
    # has already judged, and the chip's DRC must check this one inside.
    original = bytes(data)
    data[dates] = stamp * 2
    open(copy, "wb").write(data)
    written = open(copy, "rb").read()
    changed = [i for i in range(len(original)) if original[i] != written[i]] if len(written) == len(original) else None
    if changed is None or any(not (dates.start <= i < dates.stop) for i in changed):
        sys.exit(f"flat_core_gds: {copy}: differs from {source} outside the BGNLIB dates")
    old_hash = hashlib.sha256(original).hexdigest()
    new_hash = hashlib.sha256(written).hexdigest()
    if old_hash == new_hash:
        sys.exit(f"flat_core_gds: {copy}: same sha256 as {source}")
    print(f"flat_core_gds: {source} sha256 {old_hash}, dated {old[0]:04d}-{old[1]:02d}-{old[2]:02d} "
          f"{old[3]:02d}:{old[4]:02d}:{old[5]:02d}")
    print(f"flat_core_gds: {copy} sha256 {new_hash}, dated {time.strftime('%Y-%m-%d %H:%M:%S', now)}; "
          f"{len(changed)} bytes differ, all in BGNLIB's dates")


if __name__ == "__main__":
    main()
