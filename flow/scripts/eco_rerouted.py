#!/usr/bin/env python3
"""List the nets whose wires an ECO changed, from the start and final DEF.

Each net whose routing text differs is put in one of four groups: nets that
the patch added, nets it removed, nets it touched (the ECO script's list),
and others, which the router moved on its own. Writes a report and prints
the counts; exit 1 when a DEF has no NETS section.
"""

import argparse
import sys


def read_routes(path):
    routes = {}
    inside = False
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = []
            if name is not None and ("ROUTED" in stripped or stripped.startswith("NEW") or text):
                if "ROUTED" in stripped or stripped.startswith("NEW"):
                    text.append(stripped)
            if stripped.endswith(";") and name is not None:
                routes[name] = "\n".join(text)
                name = None
    if not routes:
        raise ValueError(f"{path}: no NETS section")
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        start = read_routes(args.start)
        final = read_routes(args.final)
    except ValueError as error:
        print(f"rerouted: FAIL, {error}")
        return 1
    with open(args.touched) as stream:
        touched = {line.strip().replace("\\", "") for line in stream if line.strip()}

    groups = {"added": [], "removed": [], "touched": [], "other": []}
    for name in sorted(set(start) | set(final)):
        if name not in start:
            groups["added"].append(name)
        elif name not in final:
            groups["removed"].append(name)
        elif start[name] != final[name]:
            groups["touched" if name in touched else "other"].append(name)
    with open(args.report, "w") as out:
        for group, names in groups.items():
            out.write(f"{group}: {len(names)}\n")
            for name in names:
                out.write(f"  {name}\n")
    print("rerouted: " + ", ".join(f"{len(names)} {group}" for group, names in groups.items())
          + f"; {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
