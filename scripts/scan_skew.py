#!/usr/bin/env python3
"""Derive the skew between the core_clk and apb_clk pins that the scan-mode crossings allow."""

import argparse
import math
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
CROSSINGS = ("apb_to_core", "core_to_apb")
CHECKS = ("setup", "hold")
HEADER = "crossing\tcheck\tendpoints\tslack_ps\tuncertainty_ps\tsdc_slack_ps\tsdc_uncertainty_ps\tstartpoint\tendpoint"

# A core_clk that arrives late takes slack from these checks, an early one from the other two
LOSES = {
    "late": (("apb_to_core", "hold"), ("core_to_apb", "setup")),
    "early": (("apb_to_core", "setup"), ("core_to_apb", "hold")),
}
UNCERTAINTY = {
    ("apb_to_core", "setup"): "-from apb_clk -to core_clk -setup",
    ("apb_to_core", "hold"): "-from apb_clk -to core_clk -hold",
    ("core_to_apb", "setup"): "-from core_clk -to apb_clk -setup",
    ("core_to_apb", "hold"): "-from core_clk -to apb_clk -hold",
}


class InputError(Exception):
    pass


def time(path, number, text):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{number}: '{text}' is no time") from None
    if not math.isfinite(value):
        raise InputError(f"{path}:{number}: '{text}' is no time")
    return value


def read_corner(path):
    """Return {(crossing, check): row} from one corner's TSV, which must hold every crossing and check."""
    if not path.is_file():
        raise InputError(f"no file {path}")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != HEADER:
        raise InputError(f"{path}: the first line is not the header")
    if len(lines) < 2 or not lines[-1].startswith("# end "):
        raise InputError(f"{path}: no end line, so the file is cut short")
    rows = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 9 or (fields[0], fields[1]) not in UNCERTAINTY:
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
        key = (fields[0], fields[1])
        if key in rows:
            raise InputError(f"{path}:{number}: {key[0]} {key[1]} twice")
        if not fields[2].isdigit() or int(fields[2]) == 0:
            raise InputError(f"{path}:{number}: {key[0]} {key[1]} has no endpoints")
        slack, uncertainty, sdc_slack, sdc_uncertainty = (time(path, number, text) for text in fields[3:7])
        # The constraints' own allowance must show alike in the slack and in the uncertainty
        if abs((slack - sdc_slack) - (sdc_uncertainty - uncertainty)) > 0.05:
            raise InputError(f"{path}:{number}: {key[0]} {key[1]} loses {slack - sdc_slack:.2f} ps of slack to an "
                             f"uncertainty {sdc_uncertainty - uncertainty:.2f} ps larger")
        rows[key] = {"endpoints": int(fields[2]), "slack": slack, "uncertainty": uncertainty, "sdc_slack": sdc_slack,
                     "sdc_uncertainty": sdc_uncertainty, "startpoint": fields[7], "endpoint": fields[8]}
    count = lines[-1][len("# end "):]
    if not count.isdigit() or int(count) != len(rows):
        raise InputError(f"{path}: the end line gives {count} rows, the file holds {len(rows)}")
    missing = [f"{crossing} {check}" for crossing in CROSSINGS for check in CHECKS if (crossing, check) not in rows]
    if missing:
        raise InputError(f"{path}: no row for {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the corners' TSVs")
    parser.add_argument("--out", required=True, type=Path, help="summary to write")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="slack (ps) kept under the bound when the figure is rounded. Sign-off's wires need "
                             "none. The flow's extraction reads hold up to 3.9 ps more optimistically than "
                             "sign-off's at the critical endpoints (R25, make correlation), so give 3.9 with its "
                             "wires.")
    parser.add_argument("--step", type=float, default=10.0, help="step (ps) that the figure is rounded down to")
    args = parser.parse_args()

    try:
        corners = {corner: read_corner(args.dir / f"scan_{corner}.tsv") for corner in CORNERS}
    except InputError as error:
        print(f"scan_skew: FAIL {error}")
        return 1

    lines = ["Scan-mode crossings, worst slack with the clocks' own uncertainty and as constrained (ps)", ""]
    lines.append(f"{'corner':6} {'crossing':12} {'check':6} {'endpoints':>9} {'slack':>9} {'uncert':>7} "
                 f"{'sdc slack':>9} {'sdc unc':>7}  worst path")
    for corner, rows in corners.items():
        for crossing in CROSSINGS:
            for check in CHECKS:
                row = rows[(crossing, check)]
                lines.append(f"{corner:6} {crossing:12} {check:6} {row['endpoints']:9} {row['slack']:9.2f} "
                             f"{row['uncertainty']:7.2f} {row['sdc_slack']:9.2f} {row['sdc_uncertainty']:7.2f}  "
                             f"{row['startpoint']} -> {row['endpoint']}")

    # Take each direction's bound from the least slack that it spends
    lines += ["", "Skew of the core_clk pin against the apb_clk pin", ""]
    limits = []
    failures = []
    for direction, keys in LOSES.items():
        bound, bound_corner, bound_key = min((corners[corner][key]["slack"], corner, key)
                                             for corner in CORNERS for key in keys)
        row = corners[bound_corner][bound_key]
        in_sdc = min(corners[corner][key]["sdc_uncertainty"] - corners[corner][key]["uncertainty"]
                     for corner in CORNERS for key in keys)
        figure = max(math.floor((bound - args.margin) / args.step) * args.step, 0.0)
        lines.append(f"core_clk {direction}: bound {bound:.2f} ps, set by {bound_key[0]} {bound_key[1]} at "
                     f"{bound_corner.upper()}, {row['startpoint']} -> {row['endpoint']}")
        lines.append(f"{'':14} allowed by the constraints {in_sdc:.2f} ps, {bound - in_sdc:.2f} ps under the bound")
        lines.append(f"{'':14} largest multiple of {args.step:g} ps with {args.margin:g} ps kept: {figure:.0f} ps")
        for corner in CORNERS:
            for key in keys:
                if corners[corner][key]["sdc_slack"] < 0:
                    failures.append(f"{key[0]} {key[1]} at {corner.upper()} misses by "
                                    f"{-corners[corner][key]['sdc_slack']:.2f} ps with the constraints' {direction} allowance")
        for key in keys:
            base = corners[bound_corner][key]["uncertainty"]
            limits.append(f"set_clock_uncertainty {UNCERTAINTY[key]}: at most {base + bound:.2f} ps "
                          f"({base:.2f} + {bound:.2f}), {direction} core_clk")

    lines += ["", "Inter-clock uncertainty that the layout allows", ""] + limits
    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    print(f"scan_skew: written to {args.out}")
    if failures:
        for failure in failures:
            print(f"scan_skew: FAIL {failure}")
        return 1
    print("scan_skew: PASS, the constraints allow no more skew than the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
