#!/usr/bin/env python3
"""Excerpt a sign-off run's own worst setup, hold and loop paths, for the run records."""

import argparse
import re
import sys

MODES = ("func", "scan")
CORNERS = ("SS", "TT", "FF")


def read_paths(path):
    """Return the path blocks of a report, each with its group and slack."""
    text = open(path).read()
    blocks = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text)[1:]:
        group = re.search(r"(?m)^Path Group: (.+)$", block)
        slack = re.search(r"(?m)^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not group or not slack:
            raise ValueError(f"{path}: a path without its group or slack")
        end = block.index(slack.group(0)) + len(slack.group(0))
        blocks.append((group.group(1).strip(), float(slack.group(1)), block[:end].rstrip()))
    if not blocks:
        raise ValueError(f"{path}: no path")
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--name", required=True, help="the run's name in the records, such as R38")
    parser.add_argument("--label", help="the run's folder as the record names it, by default --run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    summary = []
    worst = {}
    try:
        for mode in MODES:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    path = f"{args.run}/timing/{mode}/{corner}/{check}.rpt"
                    try:
                        blocks = read_paths(path)
                    except FileNotFoundError:
                        if corner == "TT":
                            continue
                        raise
                    groups = {}
                    for group, slack, text in blocks:
                        if group not in groups or slack < groups[group][0]:
                            groups[group] = (slack, text)
                    for group, (slack, text) in sorted(groups.items()):
                        summary.append(f"{mode:5} {corner:3} {check:6} {group:16} {slack * 1000:+8.1f} ps")
                    worst[(mode, corner, check)] = min(blocks, key=lambda block: block[1])
                    if "accumulate_loop" in groups:
                        worst[(mode, corner, check, "loop")] = ("accumulate_loop",) + groups["accumulate_loop"]
    except (OSError, ValueError) as error:
        print(f"signoff_excerpt: FAIL {error}")
        return 1
    for needed in (("func", "SS", "setup"), ("func", "FF", "hold"), ("func", "SS", "setup", "loop")):
        if needed not in worst:
            print(f"signoff_excerpt: FAIL no {' '.join(needed)} path in {args.run}")
            return 1

    # Write the table and the three paths
    lines = [
        f"Sign-off's own worst paths of {args.name}, excerpted from {args.label or args.run + '/timing'} by scripts/signoff_excerpt.py",
        "Times in ns, on sign-off's extraction. Worst slack of each path group, then three whole paths.",
        "",
    ]
    lines += summary
    for key, title in (((("func", "SS", "setup")), "Worst setup path, func mode, SS"),
                       ((("func", "SS", "setup", "loop")), "Worst accumulate loop path, func mode, SS"),
                       ((("func", "FF", "hold")), "Worst hold path, func mode, FF")):
        lines += ["", title, "", worst[key][2]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    setup = worst[("func", "SS", "setup")][1]
    hold = worst[("func", "FF", "hold")][1]
    loop = worst[("func", "SS", "setup", "loop")][1]
    print(f"signoff_excerpt: {args.out}: setup {setup * 1000:+.1f} ps, loop {loop * 1000:+.1f} ps, hold {hold * 1000:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
