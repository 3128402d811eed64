#!/usr/bin/env python3
"""SRAM macro derates from the kit's own cells."""

import argparse
import gzip
import math
import os
import re
import sys

# Arcs compared, each at the middle point of its 7 x 7 table (40 ps input slew, 5.76 fF load)
ARCS = [
    ("SEQ", "DFFHQNx1", "QN", "CLK"),
    ("SEQ", "SDFHx1", "QN", "CLK"),
    ("INVBUF", "BUFx2", "Y", "A"),
    ("INVBUF", "BUFx4", "Y", "A"),
    ("INVBUF", "INVx1", "Y", "A"),
]
FLAVORS = ["LVT", "RVT", "SLVT", "SRAM"]
FILES = {
    "SEQ": "asap7sc7p5t_SEQ_{flavor}_{corner}_nldm_220123.lib",
    "INVBUF": "asap7sc7p5t_INVBUF_{flavor}_{corner}_nldm_220122.lib.gz",
}
SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}
MIDDLE = 3

# The corners' own on-chip variation, applied on top of the corner ratio
OCV_LATE = 1.05
OCV_EARLY = 0.95
MACROS = ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_after(text, start):
    """Return the brace-delimited block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def table_middle(timing, name):
    match = re.search(r"\b" + name + r"\s*\([^)]*\)\s*\{", timing)
    if not match:
        raise ValueError(f"no {name} table")
    table = block_after(timing, match.start())
    values = re.search(r"values\s*\((.*?)\);", table, re.S)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
    if len(rows) != 7 or any(len(row) != 7 for row in rows):
        raise ValueError(f"{name} is not a 7 x 7 table")
    return rows[MIDDLE][MIDDLE]


def arc_delays(text, cell, pin, related):
    match = re.search(r"\bcell\s*\(\s*" + re.escape(cell) + r"\s*\)\s*\{", text)
    if not match:
        raise ValueError(f"no cell {cell}")
    body = block_after(text, match.start())
    pin_match = re.search(r"\bpin\s*\(\s*" + re.escape(pin) + r"\s*\)\s*\{", body)
    if not pin_match:
        raise ValueError(f"{cell} has no pin {pin}")
    pin_body = block_after(body, pin_match.start())
    for timing_match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
        timing = block_after(pin_body, timing_match.start())
        if re.search(r'related_pin\s*:\s*"' + re.escape(related) + '"', timing):
            return table_middle(timing, "cell_rise"), table_middle(timing, "cell_fall")
    raise ValueError(f"{cell} has no arc {related} to {pin}")


def derive(lib_dir):
    rows = []
    cache = {}
    for group, base, pin, related in ARCS:
        for flavor in FLAVORS:
            cell = f"{base}_ASAP7_75t_{SUFFIX[flavor]}"
            delays = {}
            for corner in ("TT", "SS", "FF"):
                path = os.path.join(lib_dir, FILES[group].format(flavor=flavor, corner=corner))
                if path not in cache:
                    cache[path] = read_text(path)
                delays[corner] = arc_delays(cache[path], cell, pin, related)
            for edge, index in (("rise", 0), ("fall", 1)):
                typical = delays["TT"][index]
                rows.append((cell, f"{related}->{pin} {edge}", typical,
                             delays["SS"][index] / typical, delays["FF"][index] / typical))
    return rows


def sdc_derates(paths):
    """Collect the macro derates that each SDC sets, as {path: {(early_late, kind): value}}."""
    found = {}
    pattern = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|cell_check)\s+\$sram_macros\s*$")
    for path in paths:
        values = {}
        with open(path) as handle:
            text = handle.read()
        listed = re.search(r"^set sram_macros \[get_lib_cells \{([^}]*)\}\]", text, re.M)
        if not listed or sorted(name.split("/")[-1] for name in listed.group(1).split()) != sorted(MACROS):
            raise ValueError(f"{path}: sram_macros does not list {', '.join(MACROS)}")
        for line in text.splitlines():
            match = pattern.match(line)
            if match:
                values[(match.group(1), match.group(3))] = float(match.group(2))
        found[path] = values
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM"))
    parser.add_argument("--check", nargs="*", default=[], help="SDC files whose macro derates must be at least as pessimistic")
    args = parser.parse_args()

    # Compare the kit's cells at SS and FF with TT
    print("macro_derate: kit Liberty from", args.lib_dir)
    rows = derive(args.lib_dir)
    print(f"{'cell':24} {'arc':18} {'TT ps':>8} {'SS/TT':>7} {'FF/TT':>7}")
    for cell, arc, typical, slow, fast in rows:
        print(f"{cell:24} {arc:18} {typical:8.2f} {slow:7.3f} {fast:7.3f}")

    # Take the slowest and fastest ratios, with the corners' own variation on top
    slow = max(row[3] for row in rows)
    fast = min(row[4] for row in rows)
    late = math.ceil(slow * OCV_LATE * 100) / 100
    early = math.floor(fast * OCV_EARLY * 100) / 100
    print(f"macro_derate: SS/TT at most {slow:.3f}, FF/TT at least {fast:.3f}")
    print(f"macro_derate: late {late:.2f} (SS x {OCV_LATE}), early {early:.2f} (FF x {OCV_EARLY})")

    # Hold each SDC's macro derates to the derived ones
    failed = False
    for path, values in sdc_derates(args.check).items():
        # -early on a check scales the hold time, which is pessimistic when longer
        wanted = {("late", "cell_delay"): (late, 1), ("early", "cell_delay"): (early, -1),
                  ("late", "cell_check"): (late, 1), ("early", "cell_check"): (late, 1)}
        for key, (value, direction) in wanted.items():
            have = values.get(key)
            if have is None:
                print(f"macro_derate: FAIL {path}: no -{key[0]} -{key[1]} derate on the macros")
                failed = True
            elif (direction > 0 and have < value) or (direction < 0 and have > value):
                print(f"macro_derate: FAIL {path}: -{key[0]} -{key[1]} {have} is kinder than {value:.2f}")
                failed = True
            else:
                print(f"macro_derate: {path}: -{key[0]} -{key[1]} {have} holds")
    if failed:
        return 1
    if args.check:
        print("macro_derate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
