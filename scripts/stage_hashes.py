#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


# the stream writer puts the time of writing into every library and structure header, so a
# GDS is hashed with those dates set to zero, or to the time of writing of the reference
def gds_with_dates(path, stamp=None):
    data = bytearray(open(path, "rb").read())
    dates = bytes(24)
    if stamp is not None:
        dates = struct.pack(">6h", stamp.year, stamp.month, stamp.day, stamp.hour, stamp.minute, stamp.second) * 2
    offset = 0
    records = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = dates
            records += 1
        offset += length
        if kind == 0x04:
            break
    if records == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return bytes(data)


def digest(path, stamp=None):
    if path.endswith(".gds"):
        return hashlib.sha256(gds_with_dates(path, stamp)).hexdigest()
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("--show", nargs="*", default=[], help="files to hash without a reference")
    args = parser.parse_args()

    expected = []
    for number, line in enumerate(open(args.reference), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        stamp = None
        try:
            if len(fields) == 3 and fields[1].endswith(".gds"):
                stamp = datetime.datetime.fromisoformat(fields[2])
            elif len(fields) != 2:
                raise ValueError
            if len(fields[0]) != 64:
                raise ValueError
        except ValueError:
            print(f"stage-hashes: {args.reference}:{number} does not parse: {line}")
            print("STAGE-HASHES FAIL")
            return 1
        expected.append((fields[1], fields[0], stamp))
    if not expected:
        print(f"stage-hashes: {args.reference} lists no database")
        print("STAGE-HASHES FAIL")
        return 1

    misses = 0
    print(f"{'database':40s} {'SHA-256':64s} result")
    for path, reference, stamp in expected:
        if not os.path.isfile(path):
            print(f"{path:40s} {'missing':64s} MISS")
            misses += 1
            continue
        value = digest(path, stamp)
        result = "equal" if value == reference else "MISS"
        misses += value != reference
        print(f"{path:40s} {value} {result}")
    for path in args.show:
        if not os.path.isfile(path):
            print(f"{path:40s} {'missing':64s} MISS")
            misses += 1
            continue
        print(f"{path:40s} {digest(path)} {'dates set to zero' if path.endswith('.gds') else 'no reference'}")
    print(f"stage-hashes: {misses} of {len(expected) + len(args.show)} missing or different")
    print("STAGE-HASHES PASS" if misses == 0 else "STAGE-HASHES FAIL")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
