#!/usr/bin/env python3
"""Compare the hand-off files of two builds by content.

Each level's DEF, netlist, SPEF and SDC files and each partition's LEF and
Liberty views must be the same bytes. A GDS must hold the same records once
the date stamps of its library and structure headers (BGNLIB, BGNSTR) are
left out, since every stream-out writes the time of day there.

A build can also be compared with a digest file that an earlier build wrote
(--write-digests), so that a clean clone can show that it rebuilt a
release's files. --level-folder points one level at another folder, such as
the start of an ECO.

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


def digest_of(path, name):
    """The file's digest and how it was taken"""
    if name.endswith(".gds"):
        digest, records = gds_digest(path)
        return digest, f"same records ({records}), date stamps left out"
    return byte_digest(path), "same bytes"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="build folder")
    parser.add_argument("second", nargs="?", help="other build folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--digests", help="compare with this digest file instead of a second build")
    parser.add_argument("--write-digests", help="write the first build's digests to this file")
    parser.add_argument("--level-folder", nargs="*", default=[], help="LEVEL=FOLDER in place of BUILD/LEVEL")
    parser.add_argument("--title", default="", help="first line of a digest file")
    args = parser.parse_args()
    folders = dict(item.split("=", 1) for item in args.level_folder)

    def path_of(build, level, name):
        return os.path.join(folders.get(level, os.path.join(build, level)), name)

    if args.write_digests:
        with open(args.write_digests, "w") as out:
            out.write(f"# {args.title or 'Digests of a build'}, written by flow/scripts/build_compare.py\n")
            for level in args.levels:
                for name in files_of(level, args.partitions):
                    digest, _ = digest_of(path_of(args.first, level, name), name)
                    out.write(f"{digest}  {level}/{name}\n")
        print(f"build compare: wrote {args.write_digests}")
        return 0

    expected = None
    if args.digests:
        expected = {}
        with open(args.digests) as stream:
            for line in stream:
                if line.strip() and not line.startswith("#"):
                    digest, key = line.split()
                    expected[key] = digest
    elif not args.second:
        parser.error("give a second build folder or --digests")

    failed = 0
    compared = 0
    for level in args.levels:
        for name in files_of(level, args.partitions):
            paths = [path_of(args.first, level, name)]
            if expected is None:
                paths.append(path_of(args.second, level, name))
            missing = [path for path in paths if not os.path.isfile(path)]
            if expected is not None and f"{level}/{name}" not in expected:
                missing.append(f"{level}/{name} in {args.digests}")
            if missing:
                print(f"FAIL {level} {name}: missing {', '.join(missing)}")
                failed += 1
                continue
            try:
                a, how = digest_of(paths[0], name)
                b = expected[f"{level}/{name}"] if expected is not None else digest_of(paths[1], name)[0]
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
