#!/usr/bin/env python3
"""Compare the endpoint slacks of the flow's extraction with sign-off's, and derive the ECO margins."""

import argparse
import math
import statistics
import sys
from pathlib import Path

MODES = ("func", "scan")
CHECKS = (("setup", "ss"), ("hold", "ff"))


class InputError(Exception):
    pass


def read_rows(path, header, columns):
    """Return the rows of a session's TSV, which ends with a count of its rows."""
    if not path.is_file():
        raise InputError(f"no file {path}")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != header:
        raise InputError(f"{path}: the first line is not '{header}'")
    if len(lines) < 2 or not lines[-1].startswith("# end "):
        raise InputError(f"{path}: no end line, so the file is cut short")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != columns or not fields[0]:
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
        rows.append(fields)
    count = lines[-1][len("# end "):]
    if not count.isdigit() or int(count) != len(rows):
        raise InputError(f"{path}: the end line gives {count} rows, the file holds {len(rows)}")
    return rows


def number(path, text):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}: '{text}' is no slack") from None
    if not math.isfinite(value):
        raise InputError(f"{path}: '{text}' is no slack")
    return value


def read_slacks(path):
    slacks = {}
    for endpoint, slack in read_rows(path, "endpoint\tslack_ps", 2):
        if endpoint in slacks:
            raise InputError(f"{path}: endpoint {endpoint} twice")
        slacks[endpoint] = number(path, slack)
    if not slacks:
        raise InputError(f"{path}: no endpoint")
    return slacks


def read_groups(path):
    groups = {}
    for group, slack, start, end in read_rows(path, "group\tslack_ps\tstartpoint\tendpoint", 4):
        groups[group] = None if slack == "none" else (number(path, slack), start, end)
    return groups


def spread(values):
    """Return count, mean, deviation, minimum, maximum and the 1st and 99th percentiles."""
    if len(values) < 2:
        return None
    cuts = statistics.quantiles(values, n=100, method="inclusive")
    return (len(values), statistics.fmean(values), statistics.stdev(values), min(values), max(values), cuts[0], cuts[98])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the timing sessions' TSVs")
    parser.add_argument("--out", required=True, type=Path, help="summary table to write")
    parser.add_argument("--setup-critical", type=float, default=100.0, help="setup slack (ps) under which an endpoint is critical")
    parser.add_argument("--hold-critical", type=float, default=30.0, help="hold slack (ps) under which an endpoint is critical")
    parser.add_argument("--min-paired", type=float, default=0.95, help="least share of endpoints found in both extractions")
    args = parser.parse_args()
    limits = {"setup": args.setup_critical, "hold": args.hold_critical}

    lines = ["Extraction correlation, slack difference sign-off minus flow (ps)", ""]
    lines.append(f"Critical: setup slack under {limits['setup']:g} ps or hold slack under {limits['hold']:g} ps in either extraction.")
    lines.append("")
    lines.append(f"{'check':6} {'mode':5} {'endpoints':10} {'count':>6} {'mean':>7} {'std':>6} {'min':>7} {'max':>7} {'p1':>7} {'p99':>7}")
    optimism_lines = []
    group_lines = []
    worst_optimism = {}
    try:
        for check, corner in CHECKS:
            for mode in MODES:
                label = f"{mode}_{corner}"
                print(f"correlation: {check} {mode} {corner}")

                # Pair the endpoints
                flow = read_slacks(args.dir / f"{label}_flow.tsv")
                signoff = read_slacks(args.dir / f"{label}_signoff.tsv")
                paired = sorted(flow.keys() & signoff.keys())
                share = len(paired) / max(len(flow), len(signoff))
                if share < args.min_paired:
                    raise InputError(f"{label}: {len(paired)} endpoints pair, {share:.1%} of {max(len(flow), len(signoff))}, "
                                     f"under {args.min_paired:.0%}")
                unpaired = len(flow) + len(signoff) - 2 * len(paired)
                critical = [name for name in paired if min(flow[name], signoff[name]) < limits[check]]

                # Tabulate the differences over all and the critical endpoints
                for subset, names in (("all", paired), ("critical", critical)):
                    figures = spread([signoff[name] - flow[name] for name in names])
                    if figures is None:
                        lines.append(f"{check:6} {mode:5} {subset:10} {len(names):6}   too few to compare")
                        continue
                    count, mean, deviation, low, high, first, last = figures
                    lines.append(f"{check:6} {mode:5} {subset:10} {count:6} {mean:7.2f} {deviation:6.2f} {low:7.2f} "
                                 f"{high:7.2f} {first:7.2f} {last:7.2f}")
                if unpaired:
                    lines.append(f"{'':6} {mode:5} {unpaired} endpoints timed in one extraction only, left out")

                # Rank the flow's optimism
                ranked = sorted(paired, key=lambda name: flow[name] - signoff[name], reverse=True)
                optimism_lines.append(f"\n{check} {mode} {corner}: flow slack above sign-off's (ps)\n")
                optimism_lines.append(f"{'optimism':>8} {'flow':>8} {'sign-off':>8}  endpoint")
                for name in ranked[:10]:
                    mark = "  (critical)" if name in critical else ""
                    optimism_lines.append(f"{flow[name] - signoff[name]:8.2f} {flow[name]:8.2f} {signoff[name]:8.2f}  {name}{mark}")
                if critical:
                    name = max(critical, key=lambda name: flow[name] - signoff[name])
                    found = (flow[name] - signoff[name], mode, name, flow[name], signoff[name])
                    if check not in worst_optimism or found[0] > worst_optimism[check][0]:
                        worst_optimism[check] = found

                # Set the groups' worst paths side by side
                flow_groups = read_groups(args.dir / f"{label}_flow_groups.tsv")
                signoff_groups = read_groups(args.dir / f"{label}_signoff_groups.tsv")
                if flow_groups.keys() != signoff_groups.keys():
                    raise InputError(f"{label}: the extractions have different path groups, "
                                     f"{sorted(flow_groups.keys() ^ signoff_groups.keys())}")
                group_lines.append(f"\n{check} {mode} {corner}: worst path of each group (ps)\n")
                group_lines.append(f"{'group':18} {'flow':>8} {'sign-off':>8} {'diff':>6}  sign-off path")
                for group, found in flow_groups.items():
                    other = signoff_groups[group]
                    if found is None or other is None:
                        if (found is None) != (other is None):
                            raise InputError(f"{label}: group {group} has a path in one extraction only")
                        group_lines.append(f"{group:18} {'none':>8} {'none':>8}")
                        continue
                    group_lines.append(f"{group:18} {found[0]:8.2f} {other[0]:8.2f} {other[0] - found[0]:6.2f}  {other[1]} -> {other[2]}")
                    if (found[1], found[2]) != (other[1], other[2]):
                        group_lines.append(f"{'':18} {'':8} {'':8} {'':6}  flow: {found[1]} -> {found[2]}")
    except InputError as error:
        print(f"correlation: FAIL {error}")
        return 1

    # Derive the margins from the worst optimism at a critical endpoint
    margin_lines = ["\nECO margins, the flow's worst optimism at a critical endpoint in either mode, rounded up\n"]
    for check, _ in CHECKS:
        if check not in worst_optimism:
            margin_lines.append(f"{check}: no critical endpoint, no figure")
            continue
        optimism, mode, name, flow_slack, signoff_slack = worst_optimism[check]
        margin = max(0, math.ceil(optimism))
        margin_lines.append(f"eco_{check}_margin {margin} ps: {optimism:.2f} ps at {name} ({mode}, flow {flow_slack:.2f}, "
                            f"sign-off {signoff_slack:.2f})")

    text = "\n".join(lines + optimism_lines + group_lines + margin_lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print("\n".join(lines + margin_lines))
    print(f"correlation: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
