#!/usr/bin/env python3
"""Pin order of a level from its routed DEF, in views/pin_order/<level>.pins."""

import argparse
import os
import re
import sys

EDGES = ("north", "south", "west", "east")

# Pin shapes turned by the DEF orientations, as OpenDB reads them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class OrderError(Exception):
    pass


def read_def(path):
    """Return the design, die box in DEF units, units per micron and signal pins."""
    if not os.path.isfile(path):
        raise OrderError(f"{path} is missing")
    design = None
    units = None
    die = None
    pins = []
    statement = []
    in_pins = False
    seen_pins = False
    declared = None
    statements = 0
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        raise OrderError(f"{path}:{number}: only a rectangular die area is read")
                    die = (min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))
                elif words[0] == "PINS":
                    in_pins = True
                    seen_pins = True
                    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise OrderError(f"{path}:{number}: PINS ends inside a pin")
                break
            statement.extend(words)
            if statement[-1] == ";":
                statements += 1
                pin = read_pin(path, number, statement)
                if pin:
                    pins.append(pin)
                statement = []
    if not seen_pins:
        raise OrderError(f"{path}: no PINS section")
    if in_pins and words[:2] != ["END", "PINS"]:
        raise OrderError(f"{path}: the PINS section has no end")
    if declared != statements:
        raise OrderError(f"{path}: PINS declares {declared} pins and holds {statements}")
    if design is None or units is None or die is None:
        raise OrderError(f"{path}: DESIGN, UNITS or DIEAREA is missing before PINS")
    if not pins:
        raise OrderError(f"{path}: no signal pin found")

    rows = []
    for name, layer, box in pins:
        x0, y0, x1, y1 = box
        if y1 == die[3]:
            edge, along = "north", (x0 + x1) / 2
        elif y0 == die[1]:
            edge, along = "south", (x0 + x1) / 2
        elif x0 == die[0]:
            edge, along = "west", (y0 + y1) / 2
        elif x1 == die[2]:
            edge, along = "east", (y0 + y1) / 2
        else:
            raise OrderError(f"{path}: pin {name} lies on no edge of the die")
        rows.append({"pin": name, "edge": edge, "layer": layer, "position": along / units})
    return design, die, units, number_rows(rows)


def read_pin(path, number, words):
    """Return (name, layer, box) of a signal pin, or None for a supply pin."""
    if words[0] != "-" or len(words) < 3:
        raise OrderError(f"{path}:{number}: unparsed pin statement {' '.join(words[:4])}")
    name = words[1]
    if "SPECIAL" in words or any(words[index] == "USE" and words[index + 1] in ("POWER", "GROUND")
                                 for index in range(len(words) - 1)):
        return None
    if words.count("PORT") > 1:
        raise OrderError(f"{path}:{number}: pin {name} has {words.count('PORT')} ports, one is expected")
    shapes = []
    place = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            index += 2
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            box = words[index:index + 8]
            if (len(box) != 8 or box[0::4] != ["(", "("] or box[3::4] != [")", ")"]
                    or not all(re.fullmatch(r"-?\d+", word) for word in box[1:3] + box[5:7])):
                raise OrderError(f"{path}:{number}: pin {name} has a shape of no box")
            values = [int(word) for word in box[1:3] + box[5:7]]
            index += 8
            shapes.append((layer, values))
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise OrderError(f"{path}:{number}: pin {name} has an unparsed placement")
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
            continue
        if word in ("POLYGON", "VIA"):
            raise OrderError(f"{path}:{number}: pin {name} has a {word} shape, which is not read")
        index += 1
    if len(shapes) != 1:
        raise OrderError(f"{path}:{number}: pin {name} has {len(shapes)} shapes, one is expected")
    if place is None:
        raise OrderError(f"{path}:{number}: pin {name} is not placed")
    x, y, orientation = place
    if orientation not in ORIENTATIONS:
        raise OrderError(f"{path}:{number}: pin {name} has the orientation {orientation}")
    layer, (x0, y0, x1, y1) = shapes[0]
    turn = ORIENTATIONS[orientation]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return name, layer, (min(xs), min(ys), max(xs), max(ys))


# Number the pins from 1 along each edge, west to east on the north and south
# edges and south to north on the west and east edges
def number_rows(rows):
    ordered = []
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row["position"], row["layer"], row["pin"]))
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
            ordered.append(row)
    return ordered


def write_order(def_path, output, generator):
    design, die, units, rows = read_def(def_path)
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
    width = max(len(row["pin"]) for row in rows)
    lines = [
        f"# Generated by {generator} from {def_path}, do not edit; regenerate with make pin-order",
        f"# {design}, die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(rows)} signal pins: "
        + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES),
        "# order counts west to east on north and south, south to north on west and east",
        f"{'pin'.ljust(width)}  edge   layer  position_um  order",
    ]
    for row in rows:
        lines.append(f"{row['pin'].ljust(width)}  {row['edge'].ljust(5)}  {row['layer'].ljust(5)}  "
                     f"{row['position']:11.3f}  {row['order']:5d}")
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(output + ".part", output)
    print(f"pin order: {design}: {len(rows)} signal pins to {output} ("
          + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES) + ")")


def read_order(path):
    if not os.path.isfile(path):
        raise OrderError(f"{path} is missing")
    rows = []
    header = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words == ["pin", "edge", "layer", "position_um", "order"]:
                header = True
                continue
            if (len(words) != 5 or words[1] not in EDGES
                    or not re.fullmatch(r"-?\d+\.\d+", words[3]) or not words[4].isdigit()):
                raise OrderError(f"{path}:{number}: unparsed line {line.strip()!r}")
            rows.append({"pin": words[0], "edge": words[1], "layer": words[2],
                         "position": float(words[3]), "order": int(words[4])})
    if not header:
        raise OrderError(f"{path}: no header line")
    if not rows:
        raise OrderError(f"{path}: no pin listed")
    return rows


def check_order(def_path, order_path):
    """Print one verdict line for each aspect and return the number of failures."""
    try:
        design, _, _, found = read_def(def_path)
        expected = read_order(order_path)
    except OrderError as error:
        print(f"pin order: read       FAIL  {error}")
        return 1
    print(f"pin order: read       pass  {len(found)} pins of {design} against {len(expected)} in {order_path}")

    failures = 0

    def verdict(aspect, wrong, detail):
        nonlocal failures
        failures += 1 if wrong else 0
        print(f"pin order: {aspect:<10} {'FAIL' if wrong else 'pass'}  {detail}")

    def listed(names):
        return f" ({' '.join(names[:4])}{' ...' if len(names) > 4 else ''})" if names else ""

    now = {row["pin"]: row for row in found}
    before = {row["pin"]: row for row in expected}
    if len(before) != len(expected):
        verdict("list", True, f"{order_path} names {len(expected) - len(before)} pins twice")
    missing = sorted(set(before) - set(now))
    extra = sorted(set(now) - set(before))
    verdict("set", missing or extra,
            f"{len(missing)} missing{listed(missing)}, {len(extra)} extra{listed(extra)}")

    common = sorted(set(now) & set(before))
    moved = [name for name in common if now[name]["edge"] != before[name]["edge"]]
    verdict("edges", moved, f"{len(moved)} of {len(common)} pins on another edge"
            + listed([f"{name}:{before[name]['edge']}->{now[name]['edge']}" for name in moved]))
    relayered = [name for name in common if now[name]["layer"] != before[name]["layer"]]
    verdict("layers", relayered, f"{len(relayered)} pins on another layer"
            + listed([f"{name}:{before[name]['layer']}->{now[name]['layer']}" for name in relayered]))

    # Compare the sequence of the pins that stayed on their edge
    out_of_order = []
    for edge in EDGES:
        kept = [name for name in common if now[name]["edge"] == edge == before[name]["edge"]]
        then = sorted(kept, key=lambda name: before[name]["order"])
        today = sorted(kept, key=lambda name: now[name]["order"])
        out_of_order += [name for name, other in zip(then, today) if name != other]
    verdict("sequence", out_of_order, f"{len(out_of_order)} pins out of order{listed(out_of_order)}")

    shifts = [abs(now[name]["position"] - before[name]["position"]) for name in common
              if now[name]["edge"] == before[name]["edge"]]
    shifted = sum(1 for shift in shifts if shift > 0.0005)
    verdict("positions", False, f"{shifted} pins moved along their edge, farthest "
            f"{max(shifts, default=0.0):.3f} um (order alone is held)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="pin order of a level from its routed DEF")
    parser.add_argument("def_file", help="the level's DEF")
    parser.add_argument("order_file", help="the pin order file to write, or to hold the DEF to")
    parser.add_argument("--check", action="store_true", help="hold the DEF to the order file")
    options = parser.parse_args()

    if options.check:
        failures = check_order(options.def_file, options.order_file)
        print(f"pin order: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0
    try:
        write_order(options.def_file, options.order_file, "flow/scripts/pin_order.py")
    except OrderError as error:
        print(f"pin order: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
