#!/usr/bin/env python3
"""Bump feed points of the top's supplies, from its final DEF."""

import argparse
import re
import sys

# Each rail's bumps stand on a 50 um grid, and the other rail's bumps sit
# halfway between them along the strip, so neighbouring bumps alternate.
BUMP_PITCH = 50.0

# A bump's pad lands on about 14 um of the strap below it: feed it there at
# three points, since one point would put the whole current through one via
# stack's worth of strap
PAD_POINTS = (-7.0, 0.0, 7.0)


def read_straps(path, layer):
    """Return {net: [(x, y_low, y_high)]} of the vertical straps on a layer."""
    straps = {}
    units = 1000.0
    net = None
    in_special = False
    pattern = re.compile(
        r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                found = pattern.search(line)
                if found and net:
                    x1, y1 = int(found.group(2)), int(found.group(3))
                    x2 = x1 if found.group(4) == "*" else int(found.group(4))
                    y2 = y1 if found.group(5) == "*" else int(found.group(5))
                    if x1 == x2 and y1 != y2:
                        straps.setdefault(net, []).append(
                            (x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    return straps


def bumps(straps, first_x, rows):
    """Pick a strap about every BUMP_PITCH from first_x, a point on each row."""
    points = []
    xs = sorted({x for x, _, _ in straps})
    target = first_x
    while target <= xs[-1] + BUMP_PITCH / 2:
        x = min(xs, key=lambda value: abs(value - target))
        if abs(x - target) <= BUMP_PITCH / 4 and all(x != point[0] for point in points):
            for y in rows:
                for offset in PAD_POINTS:
                    if any(low <= y + offset <= high for sx, low, high in straps if sx == x):
                        points.append((x, round(y + offset, 3)))
        target += BUMP_PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    straps = read_straps(arguments.def_file, arguments.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bumps: no {arguments.layer} straps of {net} in {arguments.def_file}")

    # Rows of bumps 50 um apart, centred on the strip's height
    low = min(low for values in straps.values() for _, low, _ in values)
    high = max(high for values in straps.values() for _, _, high in values)
    middle = (low + high) / 2
    rows = [round(middle - BUMP_PITCH / 2, 3), round(middle + BUMP_PITCH / 2, 3)]

    first = min(x for x, _, _ in straps["VDD"])
    supply = bumps(straps["VDD"], first, rows)
    ground = bumps(straps["VSS"], first + BUMP_PITCH / 2, rows)
    for net, points in (("VDD", supply), ("VSS", ground)):
        if len(points) < 2 * len(PAD_POINTS):
            sys.exit(f"bumps: only {len(points)} bumps found for {net}")
        print(f"bumps: {net} {len(points) // len(PAD_POINTS)} bumps, {len(points)} feed points on {arguments.layer}")

    with open(arguments.output, "w") as stream:
        stream.write("# Bump feed points of the top, written by flow/scripts/bump_sources.py\n")
        stream.write("# from the final DEF; each rail's bumps are 50 um apart, three points a pad\n")
        stream.write("[power]\n")
        for net, points in (("VDD", supply), ("VSS", ground)):
            listed = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
            stream.write(f"sources.{net} = [{listed}]\n")


if __name__ == "__main__":
    main()
