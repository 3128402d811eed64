#!/usr/bin/env python3
"""Split the sign-off power of the workload into standard cells, clock tree and SRAM macros."""

import argparse
import csv
import re
import sys
import tomllib

# Output pins of the kit's buffers, inverters and clock gates
DRIVER_PINS = {"Y", "GCLK"}


def clock_drivers(def_path):
    """Return the instances that drive a net marked USE CLOCK in the DEF."""
    drivers = set()
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in text:
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if instance != "PIN" and pin in DRIVER_PINS:
                    drivers.add(instance.replace("\\", ""))
    if not in_nets:
        raise ValueError(f"{def_path} has no NETS section")
    return drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the sign-off power check's instances.tsv")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--limits", required=True, help="the limits file, whose [power.macro_mw] gives each macro's assumed power")
    args = parser.parse_args()

    # Take the assumed power of each macro master from the limits
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        print(f"power_split: FAIL {args.limits} gives no [power.macro_mw]")
        return 1

    # Find the clock tree from the DEF
    clock = clock_drivers(args.def_path)
    if not clock:
        print("power_split: FAIL no instance drives a clock net")
        return 1
    print(f"power_split: {len(clock)} instances drive clock nets in {args.def_path}")

    # Sum each part, in mW
    totals = {"cells": 0.0, "clock": 0.0, "macros": 0.0}
    assumed = 0.0
    counts = {"cells": 0, "clock": 0, "macros": 0}
    macros = []
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            print(f"power_split: FAIL {args.instances} lacks the columns {sorted(needed)}")
            return 1
        for row in reader:
            name = row["instance"].replace("\\", "")
            if row["cell"] in macro_mw:
                part = "macros"
                assumed += macro_mw[row["cell"]]
                macros.append((name, row["cell"], float(row["total_w"]) * 1e3, macro_mw[row["cell"]]))
            elif name in clock:
                part = "clock"
            else:
                part = "cells"
            totals[part] += float(row["total_w"]) * 1e3
            counts[part] += 1
    if counts["macros"] == 0 or counts["clock"] == 0:
        print(f"power_split: FAIL found {counts['macros']} macros and {counts['clock']} clock cells")
        return 1

    # Add the assumed macro power on top of their Liberty power
    total = sum(totals.values()) + assumed
    print(f"power_split: standard cells {totals['cells']:.1f} mW ({counts['cells']} instances, fill and taps included)")
    print(f"power_split: clock tree {totals['clock']:.1f} mW ({counts['clock']} buffers and clock gates)")
    print(f"power_split: SRAM macros {totals['macros']:.1f} mW from their Liberty, "
          f"{assumed:.1f} mW assumed for {counts['macros']} macros")
    print(f"power_split: total {total:.1f} mW")

    # Give each macro's Liberty power, with its assumed share
    for name, cell, liberty, share in sorted(macros):
        print(f"power_split: macro {name} ({cell}) {liberty:.2f} mW from its Liberty, {share:.1f} mW assumed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
