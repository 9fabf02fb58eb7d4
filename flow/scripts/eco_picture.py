#!/usr/bin/env python3
"""Draw the patched region of the routed top as a PNG.

Every placed cell near the patch is drawn in grey, the patch's gates in red,
its new registers in blue and its hold buffers in orange, each a little
larger than it is, with the wires of the nets that connect them. Cells and wires come from the final DEF,
cell sizes from the LEF files. Runs in KLayout's Python.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def is_patch(name):
    return name.startswith("eco_") or re.search(r"(error|irq_enable)\[9\]", name) is not None


def read_def(path, nets_wanted):
    patch_pins = {}
    cells = []
    wires = []
    units = 1000
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    cells.append((words[1].replace("\\", ""), words[2], int(placed.group(1)) / units,
                                  int(placed.group(2)) / units))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line)
                    patch_pins[net] = any(is_patch(pin.replace("\\", "")) for pin in pins)
                elif not patch_pins.get(net) and "+ ROUTED" not in line and "NEW" not in line:
                    pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line)
                    patch_pins[net] = any(is_patch(pin.replace("\\", "")) for pin in pins)
                if net in nets_wanted and patch_pins.get(net):
                    for layer, points in re.findall(r"(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", line):
                        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                        previous = None
                        for x, y in coordinates:
                            x = previous[0] if x == "*" else int(x) / units
                            y = previous[1] if y == "*" else int(y) / units
                            if previous is not None:
                                wires.append((layer, previous, (x, y)))
                            previous = (x, y)
    return cells, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--touched", required=True, help="nets that the patch routed again, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=6.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    with open(args.touched) as stream:
        touched = {line.strip().replace("\\", "") for line in stream if line.strip()}
    cells, wires = read_def(args.def_file, touched)

    def kind(name):
        if name.startswith("eco_hold"):
            return "hold"
        if name.startswith("eco_"):
            return "gate"
        if re.search(r"(error|irq_enable)\[9\]", name):
            return "register"
        return "other"

    patch = [cell for cell in cells if kind(cell[0]) != "other"]
    if not patch:
        print(f"picture: FAIL, no patch cells in {args.def_file}")
        return 1
    x_min = min(c[2] for c in patch) - args.margin
    y_min = min(c[3] for c in patch) - args.margin
    x_max = max(c[2] + sizes.get(c[1], (1, 1))[0] for c in patch) + args.margin
    y_max = max(c[3] + sizes.get(c[1], (1, 1))[1] for c in patch) + args.margin

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("patch")
    colours = {"other": 0x707070, "gate": 0xff3030, "register": 0x3080ff, "hold": 0xffa020}
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
    wire_layers = {}
    for name, master, x, y in cells:
        if not (x_min - 5 < x < x_max + 5 and y_min - 5 < y < y_max + 5):
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes.get(master, (0.2, 0.27))
        grow = 0.15 if kind(name) != "other" else -0.01
        box = db.DBox(x - grow, y - grow, x + width + grow, y + height + grow)
        top.shapes(layers[kind(name)]).insert(box)
    for layer, (x1, y1), (x2, y2) in wires:
        if layer not in wire_layers:
            wire_layers[layer] = layout.layer(20 + int(layer[1:]), 0)
        half = 0.012
        top.shapes(wire_layers[layer]).insert(db.DBox(min(x1, x2) - half, min(y1, y2) - half,
                                                      max(x1, x2) + half, max(y1, y2) + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(colours).index(name) + 1}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name != "other" else 1
        view.insert_layer(view.end_layers(), properties)
    wire_colours = {"M2": 0x20a020, "M3": 0xa020a0, "M4": 0x20a0a0, "M5": 0x808000, "M6": 0x000080, "M7": 0x800000}
    for layer in sorted(wire_layers):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{20 + int(layer[1:])}/0@{index + 1}"
        properties.fill_color = wire_colours.get(layer, 0x404040)
        properties.frame_color = wire_colours.get(layer, 0x404040)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(x_min, y_min, x_max, y_max))
    width = 900
    height = int(width * (y_max - y_min) / (x_max - x_min))
    view.save_image(args.output, width, height)
    counts = {name: sum(1 for cell in patch if kind(cell[0]) == name) for name in ("gate", "register", "hold")}
    print(f"picture: {args.output}, {width} x {height} pixels, {counts['gate']} gates, "
          f"{counts['register']} registers, {counts['hold']} hold buffers, {len(wires)} wire segments "
          f"of the patch's nets, area {x_min:.1f} {y_min:.1f} {x_max:.1f} {y_max:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
