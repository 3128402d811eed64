#!/usr/bin/env python3
"""Print two parts' worst slack of each path group side by side, as rows of an RST list table.

Reads the summary at the head of two path reports written by the flow's report stage (one line
"<group>_setup_ps <value>" and one "<group>_hold_ps <value>" a group), and prints a row for each group
that either report times: setup from the first pair of reports and hold from the second. It stops with
an error on a report without a summary, or on a summary line that it cannot read.

    group_table.py --setup A_ss.rpt B_ss.rpt --hold A_ff.rpt B_ff.rpt
"""
import argparse
import re
import sys

KEY = re.compile(r"^(?:([a-z0-9_]+)_)?(setup|hold)_ps$")


def summary(path):
    """Return {(group, check): value or None} from the report's summary block."""
    values = {}
    with open(path) as report:
        lines = report.read().split("\n")
    if len(lines) < 3 or lines[0] != "Summary" or lines[1] != "":
        sys.exit(f"group_table: {path} does not start with its summary")
    for line in lines[2:]:
        if line == "":
            break
        key, _, value = line.partition(" ")
        match = KEY.match(key)
        if not match:
            continue
        group, check = match.group(1) or "all groups", match.group(2)
        if value == "none":
            values[(group, check)] = None
            continue
        try:
            values[(group, check)] = float(value)
        except ValueError:
            sys.exit(f"group_table: {path}: cannot read '{line}'")
    if not any(group != "all groups" for group, _ in values):
        sys.exit(f"group_table: {path} has no path group in its summary")
    return values


def cell(value):
    return "not timed" if value is None else f"{value:+,.1f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--setup", nargs=2, required=True, metavar=("A", "B"))
    parser.add_argument("--hold", nargs=2, required=True, metavar=("A", "B"))
    args = parser.parse_args()
    setup = [summary(path) for path in args.setup]
    hold = [summary(path) for path in args.hold]
    order = []
    for values in setup + hold:
        for group, _ in values:
            if group not in order:
                order.append(group)
    for group in order:
        label = group if group == "all groups" else f"``{group}``"
        rows = [[values.get((group, "setup")) for values in setup], [values.get((group, "hold")) for values in hold]]
        if all(value is None for row in rows for value in row):
            continue
        print(f"   * - {label}")
        for row in rows:
            print(f"     - {cell(row[0])}")
            print(f"     - {cell(row[1])}")


if __name__ == "__main__":
    main()
