#!/usr/bin/env python3
"""Write small build folders that the build comparison must pass or fail.

reference   one level "blk" with a DEF, a netlist, a SPEF, two SDC files and
            a GDS of one structure holding one box
restamped   the same, with other date stamps in the GDS headers: must pass
moved_box   the GDS box one unit further east: must fail on the GDS
def_byte    one character of the DEF changed: must fail on the DEF
no_spef     the SPEF left out: must fail as missing
cut_gds     the GDS cut inside a record: must fail on the GDS
"""

import os
import struct
import sys


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def int16s(*values):
    return b"".join(struct.pack(">h", value) for value in values)


def int32s(*values):
    return b"".join(struct.pack(">i", value) for value in values)


def text(value):
    data = value.encode()
    return data + (b"\0" if len(data) % 2 else b"")


def gds(stamp, east):
    dates = int16s(*stamp, *stamp)
    box = [0, 0, east, 0, east, 10, 0, 10, 0, 0]
    return b"".join([
        record(0x00, 0x02, int16s(600)),                   # HEADER
        record(0x01, 0x02, dates),                         # BGNLIB
        record(0x02, 0x06, text("LIB")),                   # LIBNAME
        record(0x03, 0x05, bytes(16)),                     # UNITS (values unread)
        record(0x05, 0x02, dates),                         # BGNSTR
        record(0x06, 0x06, text("blk")),                   # STRNAME
        record(0x08, 0x00),                                # BOUNDARY
        record(0x0D, 0x02, int16s(1)),                     # LAYER
        record(0x0E, 0x02, int16s(0)),                     # DATATYPE
        record(0x10, 0x03, int32s(*box)),                  # XY
        record(0x11, 0x00),                                # ENDEL
        record(0x07, 0x00),                                # ENDSTR
        record(0x04, 0x00),                                # ENDLIB
    ])


def write_build(folder, stamp=(2026, 1, 1, 0, 0, 0), east=20, def_text="DESIGN blk ;\n",
                spef=True, cut=False):
    final = os.path.join(folder, "blk", "final")
    os.makedirs(final, exist_ok=True)
    files = {
        "blk.def": def_text,
        "blk.v": "module blk ();\nendmodule\n",
        "func.sdc": "# func\n",
        "shift.sdc": "# shift\n",
    }
    if spef:
        files["blk.spef"] = "*SPEF \"IEEE 1481-1998\"\n"
    for name, content in files.items():
        with open(os.path.join(final, name), "w") as stream:
            stream.write(content)
    data = gds(stamp, east)
    if cut:
        data = data[:-3]
    with open(os.path.join(final, "blk.gds"), "wb") as stream:
        stream.write(data)


def main():
    home = sys.argv[1]
    write_build(os.path.join(home, "reference"))
    write_build(os.path.join(home, "restamped"), stamp=(2026, 12, 26, 8, 0, 0))
    write_build(os.path.join(home, "moved_box"), east=21)
    write_build(os.path.join(home, "def_byte"), def_text="DESIGN blc ;\n")
    write_build(os.path.join(home, "no_spef"), spef=False)
    write_build(os.path.join(home, "cut_gds"), cut=True)


if __name__ == "__main__":
    main()
