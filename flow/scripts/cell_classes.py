#!/usr/bin/env python3
"""Count the cells of a routed level by what put them there.

Reads the level's routed DEF and the LEF abstracts of its partitions, and
prints two reStructuredText tables:

* every placed instance by origin: the synthesized logic, the layout flow's
  electrical repair buffers (long wires, slew and load), timing repair
  buffers, hold buffers, port buffers, clock tree buffers, scan buffers,
  partitions and memories, taps and end caps, and filler and decap cells;
* the inserted buffers of every net tree, by where the tree starts (a
  partition output, a top port or the level's own logic) and where it ends
  (partition inputs, top ports, the level's own logic), with the number of
  trees, the buffers of each origin and the median span of a tree (the half
  perimeter of its root and end pins).

The layout flow names the cells it inserts by a prefix: load_slew, wire and
max_length for electrical repair, rebuffer for the electrical repair within
timing-driven global placement, split for setup repair, hold for hold
repair, input and output for port buffers, clkbuf and clkload for the clock
tree, clock_trunk and axi_clock for the top's clock trunk, scan_en_spine and
scan_en_branch for the top's scan enable tree. The script stops with an error on anything it cannot read, an
instance without a master, or a buffer without an input or output net.
"""

import argparse
import collections
import re
import statistics
import sys

REPAIR = {
    "load_slew": "electrical repair",
    "wire": "electrical repair",
    "max_length": "electrical repair",
    "max_cap": "electrical repair",
    "rebuffer": "placement repair",
    "split": "setup repair",
    "hold": "hold repair",
    "input": "port buffer",
    "output": "port buffer",
    "clkbuf": "clock tree",
    "clkload": "clock tree",
    "clock_trunk_": "clock tree",
    "axi_clock_": "clock tree",
    "scan_en_spine_": "scan enable tree",
    "scan_en_branch_": "scan enable tree",
    "scan_in_buffer_": "scan port buffer",
    "scan_out_buffer_": "scan port buffer",
}
# Inserted cells that pass a signal through (one input, one output)
THROUGH = {"electrical repair", "placement repair", "setup repair", "hold repair",
           "port buffer", "scan port buffer", "scan enable tree"}
ORDER = ["logic", "electrical repair", "placement repair", "setup repair", "hold repair",
         "scan enable tree",
         "port buffer", "scan port buffer", "clock tree", "partition",
         "memory", "tap and end cap", "filler and decap"]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    print(f"cell-classes: error: {message}", file=sys.stderr)
    sys.exit(1)


def statements(path, section):
    """Yield the statements ('- ... ;') of one DEF section as token lists."""
    found = False
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"{section}\s+\d+\s*;", line):
                    inside = found = True
                continue
            if line.startswith(f"END {section}"):
                inside = False
                break
            current.extend(line.split())
            if current and current[-1] == ";":
                yield current
                current = []
    if not found:
        fail(f"{path} has no {section} section")
    if inside:
        fail(f"{path}: {section} has no end")
    if current:
        fail(f"{path}: {section} ends inside a statement")


def lef_directions(paths):
    """Pin directions of each macro of the given LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not macros:
        fail("no MACRO in the partition LEF files")
    return macros


def origin(name, master, partitions):
    if master in partitions:
        return "partition"
    if master.startswith("fakeregfile") or master.startswith("fakeram"):
        return "memory"
    if master.startswith(("TAPCELL", "ENDCAP")):
        return "tap and end cap"
    if master.startswith(("FILLER", "DECAP")):
        return "filler and decap"
    leaf = name.split("/")[-1]
    for prefix in sorted(REPAIR, key=len, reverse=True):
        if leaf.startswith(prefix) and "/" not in name:
            return REPAIR[prefix]
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF abstract of a partition (repeat)")
    parser.add_argument("--largest", type=int, default=5,
                        help="list this many trees with the most buffers")
    parser.add_argument("--synthesized", type=int,
                        help="cells of the synthesized netlist, for the logic row")
    args = parser.parse_args()

    partitions = lef_directions(args.lef)
    read_ports(args.def_file)
    masters = {}
    for words in statements(args.def_file, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            fail(f"unreadable component: {' '.join(words[:6])}")
        masters[words[1].replace("\\", "")] = words[2]
    if not masters:
        fail("no component read")
    kinds = {name: origin(name, master, partitions) for name, master in masters.items()}

    drivers = {}
    loads = collections.defaultdict(list)
    net_of = collections.defaultdict(dict)
    for words in statements(args.def_file, "NETS"):
        if words[0] != "-":
            fail(f"unreadable net: {' '.join(words[:6])}")
        net = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            inst, pin = words[index + 1].replace("\\", ""), words[index + 2]
            index += 4
            if inst == "PIN":
                node = ("port", pin)
                # An input port drives the net, an output port loads it
                direction = "INPUT" if net_has_input_port(pin) else "OUTPUT"
            else:
                if inst not in masters:
                    fail(f"net {net} names {inst}, which is not a component")
                node = ("inst", inst, pin)
                master = masters[inst]
                if master in partitions:
                    direction = partitions[master].get(pin)
                    if direction is None:
                        fail(f"{master} has no pin {pin}")
                else:
                    direction = "OUTPUT" if pin in OUTPUT_PINS else "INPUT"
                net_of[inst][pin] = net
            if direction == "OUTPUT" and node[0] == "inst" or \
               direction == "INPUT" and node[0] == "port":
                drivers[net] = node
            else:
                loads[net].append(node)

    # Counts by origin
    counts = collections.Counter(kinds.values())
    print("=====================  =========")
    print("Origin                 Instances")
    print("=====================  =========")
    for kind in ORDER:
        print(f"{kind:<21}  {counts.get(kind, 0):>9,}")
    print("=====================  =========")
    placed = sum(n for kind, n in counts.items()
                 if kind not in ("tap and end cap", "filler and decap", "partition", "memory"))
    print(f"\nPlaced standard cells without taps, end caps, filler and decap: {placed:,}")
    if args.synthesized:
        print(f"Synthesized cells: {args.synthesized:,}; logic now "
              f"{counts.get('logic', 0):,}")
    print()

    # Trees of inserted buffers
    # A tie cell that electrical repair split off passes nothing through
    inserted = {name for name, kind in kinds.items()
                if kind in THROUGH and not masters[name].startswith("TIE")}
    for name in inserted:
        pins = net_of.get(name, {})
        if "A" not in pins or "Y" not in pins:
            fail(f"buffer {name} ({masters[name]}) lacks an input or output net")

    def root_of(name):
        seen = set()
        while True:
            net = net_of[name]["A"]
            driver = drivers.get(net)
            if driver is None:
                fail(f"net {net} has no driver")
            if driver[0] == "inst" and driver[1] in inserted:
                if driver[1] in seen:
                    fail(f"loop of buffers at {driver[1]}")
                seen.add(driver[1])
                name = driver[1]
                continue
            return net, driver

    def node_kind(node):
        if node[0] == "port":
            return "top port"
        kind = kinds[node[1]]
        return {"partition": "partition", "memory": "memory"}.get(kind, "own logic")

    positions = {}
    for words in statements(args.def_file, "COMPONENTS"):
        name = words[1].replace("\\", "")
        if "(" in words:
            at = words.index("(")
            positions[name] = (int(words[at + 1]), int(words[at + 2]))

    trees = {}
    for name in sorted(inserted):
        net, driver = root_of(name)
        trees.setdefault(net, {"driver": driver, "buffers": []})["buffers"].append(name)

    classes = collections.defaultdict(lambda: {"trees": 0, "spans": [],
                                               "buffers": collections.Counter()})
    for net, tree in trees.items():
        ends = []
        stack = [net]
        while stack:
            current = stack.pop()
            for node in loads[current]:
                if node[0] == "inst" and node[1] in inserted:
                    stack.append(net_of[node[1]]["Y"])
                else:
                    ends.append(node)
        start = node_kind(tree["driver"])
        if tree["driver"][0] == "inst" and kinds[tree["driver"][1]] == "clock tree":
            start = "clock tree"
        end = " and ".join(sorted({node_kind(node) for node in ends})) or "nothing"
        tree["ends"] = len(ends)
        tree["class"] = (start, end)
        entry = classes[(start, end)]
        entry["trees"] += 1
        entry["buffers"].update(kinds[b] for b in tree["buffers"])
        points = [positions[n[1]] for n in [tree["driver"]] + ends
                  if n[0] == "inst" and n[1] in positions]
        if len(points) > 1:
            xs, ys = zip(*points)
            entry["spans"].append((max(xs) - min(xs) + max(ys) - min(ys)) / 1000)

    columns = ["electrical repair", "placement repair", "setup repair", "hold repair",
               "port buffer", "scan port buffer", "scan enable tree"]
    header = ["From", "To", "Trees", "Electrical", "Placement", "Setup", "Hold", "Port",
              "Scan port", "Scan enable", "Median span (um)"]
    rows = []
    for (start, end), entry in sorted(classes.items(),
                                      key=lambda item: -sum(item[1]["buffers"].values())):
        span = statistics.median(entry["spans"]) if entry["spans"] else 0
        rows.append([start, end, f"{entry['trees']:,}"] +
                    [f"{entry['buffers'].get(c, 0):,}" for c in columns] +
                    [f"{span:.0f}"])
    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)

    if args.largest:
        print(f"\nTrees with the most inserted buffers:\n")
        largest = sorted(trees.items(), key=lambda item: -len(item[1]["buffers"]))
        for net, tree in largest[:args.largest]:
            driver = tree["driver"]
            name = driver[1] if driver[0] == "port" else f"{driver[1]}/{driver[2]}"
            print(f"* ``{name}``: {len(tree['buffers']):,} buffers to "
                  f"{tree['ends']:,} ends ({tree['class'][0]} to {tree['class'][1]})")


PORT_DIRECTIONS = {}


def net_has_input_port(pin):
    if pin not in PORT_DIRECTIONS:
        fail(f"port {pin} is not in the PINS section")
    return PORT_DIRECTIONS[pin] == "INPUT"


def read_ports(path):
    for words in statements(path, "PINS"):
        if "DIRECTION" not in words:
            fail(f"pin {words[1]} has no direction")
        PORT_DIRECTIONS[words[1]] = words[words.index("DIRECTION") + 1]


if __name__ == "__main__":
    main()
