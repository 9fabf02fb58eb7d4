#!/usr/bin/env python3
# View and flat timing by pin group

import argparse
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


class TableError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            instance, group, check, slack, start, end = fields
            if not instance or not group or check not in CHECKS:
                raise ValueError
            slack = None if slack == "-" else float(slack)
        except ValueError:
            raise TableError(f"{path} line {number} can't be parsed: {line!r}") from None
        key = (instance, group, check)
        if key in rows:
            raise TableError(f"{path} line {number} repeats {' '.join(key)}")
        rows[key] = (slack, start, end)
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def row_count(count):
    return f"{count} row" if count == 1 else f"{count} rows"


def slack_text(slack):
    return "-" if slack is None else f"{slack:.1f}"


def compare(session, view_home, flat_home, tolerance, out):
    view = read_table(view_home / f"{session}.groups")
    flat = read_table(flat_home / f"{session}.groups")
    for name, table, other in (("view", view, flat), ("flat", flat, view)):
        alone = [key for key in table if key not in other]
        if alone:
            raise TableError(f"{session}: {row_count(len(alone))} in the {name} table alone, "
                             f"first {' '.join(alone[0])}")

    # Join the rows in the view table's order
    lines = [("instance", "group", "check", "view", "flat", "difference", "")]
    beyond = []
    largest = None
    for key, (view_slack, _, _) in view.items():
        flat_slack = flat[key][0]
        if view_slack is None and flat_slack is None:
            difference, mark = "-", ""
        elif view_slack is None or flat_slack is None:
            difference, mark = "-", "one side only"
            beyond.append(key)
        else:
            delta = view_slack - flat_slack
            difference = f"{delta:+.1f}"
            mark = "beyond" if abs(delta) > tolerance else ""
            if mark:
                beyond.append(key)
            if largest is None or abs(delta) > abs(largest[0]):
                largest = (delta, key)
        lines.append((*key, slack_text(view_slack), slack_text(flat_slack), difference, mark))

    # Print the table in columns
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    out(f"{session}: view {view_home}, flat {flat_home}, tolerance {tolerance:.1f} ps")
    for line in lines:
        out("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
    summary = f"{session}: {row_count(len(view))}, {len(beyond)} beyond {tolerance:.1f} ps"
    if largest:
        summary += f", largest difference {largest[0]:+.1f} ps ({' '.join(largest[1])})"
    out(summary)
    out("")
    return beyond


def main():
    parser = argparse.ArgumentParser(description="Join the view and flat pin group tables.")
    parser.add_argument("--view", type=Path, required=True, help="folder of the view tables")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat tables")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--strict", action="store_true", help="fail on a row beyond the tolerance")
    parser.add_argument("--report", type=Path, help="file that gets a copy of the tables")
    parser.add_argument("sessions", nargs="+", help="sessions such as func_slow")
    arguments = parser.parse_args()

    text = []

    def out(line):
        print(line, flush=True)
        text.append(line)

    failures = []
    beyond = 0
    for session in arguments.sessions:
        try:
            found = compare(session, arguments.view, arguments.flat, arguments.tolerance, out)
        except TableError as error:
            out(f"FAIL: {error}")
            failures.append(session)
            continue
        beyond += len(found)
        if found and arguments.strict:
            out(f"FAIL: {session}: {row_count(len(found))} beyond {arguments.tolerance:.1f} ps")
            failures.append(session)

    # Close with the verdict
    if failures:
        out(f"timing compare: FAIL in {' '.join(failures)}")
    elif beyond:
        out(f"timing compare: PASS, with {row_count(beyond)} beyond {arguments.tolerance:.1f} ps reported only")
    else:
        out("timing compare: PASS")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(text) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
