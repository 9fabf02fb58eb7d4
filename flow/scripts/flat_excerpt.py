#!/usr/bin/env python3
# Flat timing excerpt by partition and pin group

# Reads the MODE_CORNER.groups files of a flat timing run and writes, for
# each mode and corner, the worst setup and hold slack of every partition
# instance and pin group as reStructuredText tables.

import argparse
import os
import sys

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
INSTANCES = ["u_slice0", "u_slice1", "u_drain", "u_slice2", "u_slice3"]


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unparsed row")
            instance, group, check, slack, start, end = fields
            rows[(instance, group, check)] = (slack, start, end)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def table(rows, check):
    groups = []
    for instance, group, kind in rows:
        if kind == check and group not in groups:
            groups.append(group)
    header = ["Group"] + INSTANCES
    body = [[group] + [rows.get((instance, group, check), ("",))[0] for instance in INSTANCES]
            for group in groups]
    body = [[cell if cell not in ("", "-") else "none" for cell in row] for row in body]
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--title", required=True)
    options = parser.parse_args()
    output = [options.title, "=" * len(options.title), "",
              ".. Written by flow/scripts/flat_excerpt.py from the .groups files of a flat",
              "   timing run; do not edit by hand.", ""]
    output.append("Worst slack in ps of paths that cross each partition's pins, by pin")
    output.append("group. 'none' means that the partition has no such pins, or that no")
    output.append("endpoint's worst path crossed them.")
    output.append("")
    for mode, corner in SESSIONS:
        path = os.path.join(options.folder, f"{mode}_{corner}.groups")
        if not os.path.exists(path):
            print(f"flat excerpt: FAIL {path} is missing", file=sys.stderr)
            return 1
        rows = read(path)
        for check in ("setup", "hold"):
            heading = f"{mode}, {corner} corner, {check}"
            output += [heading, "-" * len(heading), ""] + table(rows, check) + [""]
    sys.stdout.write("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
