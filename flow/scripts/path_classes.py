#!/usr/bin/env python3
"""Path classes of a level"""

import argparse
import re
import sys

# Classes of each level, first match wins: (class, start pattern, end pattern)
CLASSES = {
    "iod_slice": [
        ("scan lockup latches", None, r"^lockup_latch"),
        ("register-file read or write", r"u_memory|u_high_memory|u_low_memory", None),
        ("register-file read or write", None, r"u_memory|u_high_memory|u_low_memory"),
        ("partition pins", r"^[a-z_]+(\[\d+\])?$", None),
        ("partition pins", None, r"^[a-z_]+(\[\d+\])?$"),
        ("counter forwarding", r"^u_counter\.", None),
        ("counter forwarding", None, r"^u_counter\."),
        ("table match and first hit", r"^u_(match|prefix)\.", None),
        ("table match and first hit", None, r"^u_(match|prefix)\."),
        ("queue links", r"^u_(store|hold)\.", None),
        ("queue links", None, r"^u_(store|hold)\."),
    ],
    "iod_drain": [
        ("scan lockup latches", None, r"^lockup_latch"),
        ("register-file read or write", r"u_memory", None),
        ("register-file read or write", None, r"u_memory"),
        ("departure notices into the drain banks", r"^departure_|notice_", None),
        ("departure notices into the drain banks", None, r"notice_"),
        ("partition pins", r"^[a-z_]+(\[\d+\])?$", None),
        ("partition pins", None, r"^[a-z_]+(\[\d+\])?$"),
        ("counter forwarding", r"u_bank\.(update|writeback|read)_", None),
        ("counter forwarding", None, r"u_bank\.(update|writeback|read)_"),
        ("queue links", r"^u_pending\.", None),
        ("queue links", None, r"^u_pending\."),
    ],
    "iod_top": [
        ("scan lockup latches", None, r"^lockup_latch"),
        ("AXI", r"^u_(axi_slave|register_file)\.|^axi_", None),
        ("AXI", None, r"^u_(axi_slave|register_file)\.|^axi_"),
        ("station paths", r"_station_", None),
        ("station paths", None, r"_station_"),
        ("partition pins", r"^u_(slice\d|drain)(/|$)|^(descriptor|enqueue|departure)_", None),
        ("partition pins", None, r"^u_(slice\d|drain)(/|$)|^(descriptor|enqueue|departure)_"),
    ],
}


def parse(text):
    """Yield (slack, start, end, stages, setup) for each path of a full report"""
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not slack:
            raise ValueError(f"no slack in the path from {start}")
        arrival = block.split("data arrival time")[0]
        stages = []
        for line in arrival.splitlines():
            match = re.match(r"\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)", line)
            if match and match.group(3) not in ("CLK", "CK", "clk"):
                delay, instance, pin, cell = match.groups()
                stages.append((float(delay), instance, pin, cell))
        setup = re.search(r"(-?[\d.]+)\s+[\d.]+\s+library setup time", block)
        yield float(slack.group(1)), start, end, stages, float(setup.group(1)) if setup else None


def classify(level, start, end):
    """Return the class of a path by its start and end"""
    start_name = start.split("/")[0] if not start.startswith("u_slice") and not start.startswith("u_drain") else start
    for name, start_pattern, end_pattern in CLASSES[level]:
        if start_pattern and re.search(start_pattern, start_name):
            return name
        if end_pattern and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--output", required=True)
    parser.add_argument("--rst", help="also write the classes as a reStructuredText section")
    parser.add_argument("--title", default="", help="title of that section")
    args = parser.parse_args()

    with open(args.report) as stream:
        text = stream.read()
    paths = list(parse(text))
    if not paths:
        print(f"path classes: FAIL no path in {args.report}")
        return 1

    # Worst path and failing endpoints of each class
    worst = {}
    failing = {}
    counts = {}
    for path in paths:
        name = classify(args.level, path[1], path[2])
        counts[name] = counts.get(name, 0) + 1
        failing[name] = failing.get(name, 0) + (path[0] < 0)
        if name not in worst or path[0] < worst[name][0]:
            worst[name] = path

    lines = [f"Path classes of {args.level}, worst {len(paths)} endpoints, slack in ps", ""]
    lines.append(f"{'class':42} {'paths':>6} {'failing':>8} {'worst':>8}")
    for name, path in sorted(worst.items(), key=lambda item: item[1][0]):
        lines.append(f"{name:42} {counts[name]:6d} {failing[name]:8d} {path[0]:8.1f}")
    lines.append("")
    for name, path in sorted(worst.items(), key=lambda item: item[1][0]):
        slack, start, end, stages, setup = path
        lines.append(f"{name}: {start} to {end}, slack {slack:.1f}")
        for delay, instance, pin, cell in stages:
            lines.append(f"  {delay:7.1f}  {cell:28} {instance}/{pin}")
        if setup is not None:
            lines.append(f"  {setup:7.1f}  setup")
        lines.append("")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    for line in lines[: len(worst) + 3]:
        print(f"path classes: {line}")
    if args.rst:
        write_rst(args.rst, args.title or f"{args.level}", worst, counts, failing)
    return 0


def write_rst(output, title, worst, counts, failing):
    """Write the class table and each class's worst path with its stages"""
    ordered = sorted(worst.items(), key=lambda item: item[1][0])
    width = max(len(name) for name in worst) + 2
    rule = f"{'=' * width}  =======  =======  ========"
    rows = [title, "~" * len(title), "", rule,
            f"{'Class':{width}}  {'Paths':>7}  {'Failing':>7}  {'Worst ps':>8}", rule]
    for name, path in ordered:
        rows.append(f"{name:{width}}  {counts[name]:7d}  {failing[name]:7d}  {path[0]:8.1f}")
    rows += [rule, ""]
    for name, path in ordered:
        slack, start, end, stages, setup = path
        rows += [f"{name.capitalize()}, {slack:.1f} ps: ``{start}`` to ``{end}``", "", ".. code-block:: text", ""]
        for delay, instance, pin, cell in stages:
            rows.append(f"   {delay:7.1f}  {cell:28} {instance}/{pin}")
        if setup is not None:
            rows.append(f"   {setup:7.1f}  setup")
        rows.append("")
    with open(output, "w") as stream:
        stream.write("\n".join(rows))


if __name__ == "__main__":
    sys.exit(main())
