#!/usr/bin/env python3
"""SLVT share of the routed netlists."""

import argparse
import bisect
import fnmatch
import gzip
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Fill, decap and tap cells are left out. The router picks their flavour to
# continue the implant of the cells beside them, so they follow the share of
# the logic and would only dilute it (the top holds about 60,000 of them).
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0",
                "supply1", "assign", "parameter", "localparam", "defparam"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[^\sA-Za-z0-9_\\"])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(path, text):
    line_starts = [0] + [match.end() for match in re.finditer("\n", text)]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = bisect.bisect_right(line_starts, position)
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        line = bisect.bisect_right(line_starts, match.start())
        yield match.group(), line


def read_modules(path):
    """Return {module: [(cell type, instance count)]} of a structural netlist."""
    if not os.path.isfile(path):
        raise NetlistError(f"{path} is missing")
    with open(path, errors="replace") as stream:
        text = stream.read()

    modules = {}
    current = None
    statement = []
    for word, line in tokens(path, text):
        if word == "endmodule" and not statement:
            if current is None:
                raise NetlistError(f"{path}:{line}: endmodule outside a module")
            current = None
            continue
        statement.append((word, line))
        if word != ";":
            continue

        first, start = statement[0]
        words = [item[0] for item in statement]
        statement = []
        if first == "module":
            if current is not None or len(words) < 3:
                raise NetlistError(f"{path}:{start}: unparsed module header")
            current = words[1]
            modules[current] = []
            continue
        if current is None:
            raise NetlistError(f"{path}:{start}: statement outside a module")
        if first in DECLARATIONS:
            continue

        # Take an instance as TYPE [#(...)] NAME ( ... ) ;
        index = 1
        if index < len(words) and words[index] == "#":
            depth = 0
            for index in range(2, len(words)):
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                if depth == 0:
                    break
            index += 1
        shape = (index + 2 < len(words) and re.match(r"[A-Za-z_\\]", words[index])
                 and words[index + 1] == "(" and words[-2] == ")")
        if not re.match(r"[A-Za-z_\\]", first) or not shape:
            raise NetlistError(f"{path}:{start}: unparsed statement beginning {' '.join(words[:4])}")
        modules[current].append(first)

    if statement or current is not None:
        raise NetlistError(f"{path}: the netlist ends inside a statement or module")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def top_module(path, modules):
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: {len(tops)} modules are instantiated by none ({' '.join(tops[:4])})")
    return tops[0]


def count_level(path, modules, top, partitions, macros):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0, "physical": 0, "macros": 0, "slvt_cells": {}}
    placed = {}
    unknown = set()

    def walk(module, factor, trail):
        if module in trail:
            raise NetlistError(f"{path}: module {module} instantiates itself")
        for cell in modules[module]:
            if cell in modules:
                walk(cell, factor, trail + [module])
                continue
            found = CELL_NAME.match(cell)
            if found and found.group(1).startswith(PHYSICAL):
                counts["physical"] += factor
            elif found:
                counts[FLAVOURS[found.group(2)]] += factor
                if found.group(2) == "SL":
                    counts["slvt_cells"][found.group(1)] = counts["slvt_cells"].get(found.group(1), 0) + factor
            elif cell in partitions:
                placed[cell] = placed.get(cell, 0) + factor
            elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
                counts["macros"] += factor
            else:
                unknown.add(cell)

    walk(top, 1, [])
    if unknown:
        raise NetlistError(f"{path}: cells of no flavour that are neither memories nor given "
                           f"partitions: {' '.join(sorted(unknown)[:6])}")
    return counts, placed


def read_leakage(paths):
    """Return {cell: mean leakage in pW over its states} of Liberty files"""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1pW"', text)
        if not unit:
            raise NetlistError(f"{path}: no leakage_power_unit of 1pW")
        for match in re.finditer(r"\n\s*cell\s*\((\w+)\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.DOTALL):
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\)\s*\{[^}]*?value\s*:\s*([-\d.eE+]+)", match.group(2))]
            if values:
                leakage[match.group(1)] = sum(values) / len(values)
    if not leakage:
        raise NetlistError("no cell leakage in the Liberty files given")
    return leakage


def leakage_cost(cells, leakage):
    """Leakage in uW of SLVT cells, and how much more than the same cells in RVT"""
    own = 0.0
    rvt = 0.0
    for base, number in cells.items():
        for name, target in ((f"{base}_ASAP7_75t_SL", "own"), (f"{base}_ASAP7_75t_R", "rvt")):
            if name not in leakage:
                raise NetlistError(f"no leakage for {name} in the Liberty files given")
        own += number * leakage[f"{base}_ASAP7_75t_SL"]
        rvt += number * leakage[f"{base}_ASAP7_75t_R"]
    return own / 1e6, (own - rvt) / 1e6


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's cells")
    parser.add_argument("netlists", nargs="+", help="routed netlists, partitions included")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeregfile_*"],
                        help="pattern of memory cells, which have no flavour")
    parser.add_argument("--leakage", nargs="+", default=[],
                        help="typical Liberty files of the RVT and SLVT cells, for the SLVT cells' leakage cost")
    options = parser.parse_args()

    # Read every netlist before judging, so that a partition is known by name
    levels = []
    try:
        for path in options.netlists:
            print(f"slvt: reading {path}", flush=True)
            modules = read_modules(path)
            levels.append((path, modules, top_module(path, modules)))
        names = [top for _, _, top in levels]
        results = {}
        for path, modules, top in levels:
            partitions = set(names) - {top}
            results[top] = count_level(path, modules, top, partitions, options.macro)
    except NetlistError as error:
        print(f"slvt: FAIL {error}")
        return 1

    failed = False
    rows = []

    def add_row(name, counts, note):
        nonlocal failed
        cells = counts["RVT"] + counts["LVT"] + counts["SLVT"]
        if cells == 0:
            rows.append((name, "0", "-", "-", "-", "-", note, "FAIL (no cells counted)"))
            failed = True
            return
        share = 100.0 * counts["SLVT"] / cells
        over = counts["SLVT"] * 100.0 > options.limit * cells
        failed |= over
        rows.append((name, f"{cells}", f"{counts['RVT']}", f"{counts['LVT']}", f"{counts['SLVT']}",
                     f"{share:.1f}%", note, "FAIL" if over else "pass"))

    for name, (counts, placed) in results.items():
        parts = []
        if counts["macros"]:
            parts.append(f"{counts['macros']} memories")
        for partition, number in sorted(placed.items()):
            parts.append(f"{number} x {partition}")
        if counts["physical"]:
            parts.append(f"{counts['physical']} fill, decap and tap")
        add_row(name, counts, ", ".join(parts) or "none")

    # Whole unit: a level with its partitions' cells, once for every instance
    for name, (counts, placed) in results.items():
        if not placed:
            continue
        total = {key: counts[key] for key in ("RVT", "LVT", "SLVT")}
        for partition, number in placed.items():
            for key in total:
                total[key] += number * results[partition][0][key]
        add_row(f"{name} as a unit", total, "partitions counted once an instance")

    # Leakage of the SLVT cells at the typical corner, against RVT twins
    if options.leakage:
        try:
            leakage = read_leakage(options.leakage)
            for name, (counts, placed) in results.items():
                cells = dict(counts["slvt_cells"])
                for partition, number in placed.items():
                    for base, count in results[partition][0]["slvt_cells"].items():
                        cells[base] = cells.get(base, 0) + number * count
                own, extra = leakage_cost(cells, leakage)
                scope = " as a unit" if placed else ""
                print(f"slvt: {name}{scope} SLVT cells leak {own:.2f} uW at TT, {extra:.2f} uW more than in RVT")
        except NetlistError as error:
            print(f"slvt: FAIL {error}")
            return 1

    header = ("level", "cells", "RVT", "LVT", "SLVT", "SLVT share", "left out", "verdict")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("slvt: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"slvt: {'FAIL' if failed else 'PASS'} (at most {options.limit:g}% SLVT of the cells of each level)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
