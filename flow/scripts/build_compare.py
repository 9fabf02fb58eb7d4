#!/usr/bin/env python3
"""Compare the hand-off files of two builds by content.

Each level's DEF, netlist, SPEF and SDC files and each partition's LEF and
Liberty views must be the same bytes. A GDS must hold the same records once
the date stamps of its library and structure headers (BGNLIB, BGNSTR) are
left out, since every stream-out writes the time of day there.

Exit 0 when every file matches, 1 on any difference or missing file.
"""

import argparse
import hashlib
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    """Digest of a GDS's records without the header date stamps"""
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {index}")
        length = struct.unpack(">H", data[index:index + 2])[0]
        if length < 4 or index + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {index}")
        kind = data[index + 2]
        record = data[index:index + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4]
        digest.update(record)
        records += 1
        index += length
        if kind == 0x04:  # ENDLIB
            break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return digest.hexdigest(), records


def byte_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def files_of(level, partitions):
    names = [f"final/{level}.def", f"final/{level}.v", f"final/{level}.spef",
             "final/func.sdc", "final/shift.sdc", f"final/{level}.gds"]
    if level in partitions:
        names += [f"views/{level}.lef"] + [f"views/{level}_{corner}.lib" for corner in ("ss", "tt", "ff")]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="first build folder")
    parser.add_argument("second", help="second build folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="*", default=[])
    args = parser.parse_args()

    failed = 0
    compared = 0
    for level in args.levels:
        for name in files_of(level, args.partitions):
            paths = [os.path.join(folder, level, name) for folder in (args.first, args.second)]
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing:
                print(f"FAIL {level} {name}: missing {', '.join(missing)}")
                failed += 1
                continue
            try:
                if name.endswith(".gds"):
                    (a, records), (b, _) = gds_digest(paths[0]), gds_digest(paths[1])
                    how = f"same records ({records}), date stamps left out"
                else:
                    a, b = byte_digest(paths[0]), byte_digest(paths[1])
                    how = "same bytes"
            except ValueError as error:
                print(f"FAIL {level} {name}: {error}")
                failed += 1
                continue
            compared += 1
            if a == b:
                print(f"same {level} {name}: {how}")
            else:
                print(f"FAIL {level} {name}: differs")
                failed += 1
    if failed or compared == 0:
        print(f"build compare: FAIL, {failed} files differ or are missing, {compared} compared")
        return 1
    print(f"build compare: PASS, {compared} files the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
