#!/usr/bin/env python3
"""SRAM macro derates from the kit's own cells."""

import argparse
import gzip
import math
import os
import re
import sys

# Delay arcs compared, each at the middle point of its 7 x 7 table (40 ps input slew, 5.76 fF load)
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

# Setup and hold arcs of the rising-edge flops, each at the middle point of its 7 x 7 table (40 ps
# data and clock slew)
CHECK_ARCS = [
    ("DFFHQNx1", "D"), ("DFFHQNx2", "D"), ("DFFHQNx3", "D"), ("DFFHQx4", "D"),
    ("SDFHx1", "D"), ("SDFHx1", "SI"), ("SDFHx1", "SE"),
    ("SDFHx2", "D"), ("SDFHx2", "SI"), ("SDFHx2", "SE"),
    ("SDFHx3", "D"), ("SDFHx3", "SI"), ("SDFHx3", "SE"),
    ("SDFHx4", "D"), ("SDFHx4", "SI"), ("SDFHx4", "SE"),
]
# Leave out constraints under 20 ps at TT. The middle of a constraint table lies near its zero
# crossing, and the characterizer's search steps of a few ps there make ratios of small values
# meaningless (several arcs read exactly 10 ps at TT and 20 ps at SS).
CHECK_FLOOR_PS = 20.0

# The corners' own on-chip variation, applied on top of the corner ratio
OCV_LATE = 1.05
OCV_EARLY = 0.95
# Sign-off asks at least 10% either way on the delays of an instance that has only a typical view,
# at every corner, and lets no derate make a check easier than the view itself
TYPICAL_LATE = 1.10
TYPICAL_EARLY = 0.90
CHECK_LEAST = 1.00
MACROS = ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"]
CORNERS = ["SS", "FF", "TT"]
# Each derate, with the sign of its pessimistic direction
KINDS = {
    ("late", "cell_delay"): 1,
    ("early", "cell_delay"): -1,
    ("late", "cell_check"): 1,
    ("early", "cell_check"): 1,
}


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


def arc_constraints(text, cell, pin, kind):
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
        if re.search(r"timing_type\s*:\s*" + kind + r"\s*;", timing):
            return table_middle(timing, "rise_constraint"), table_middle(timing, "fall_constraint")
    raise ValueError(f"{cell} has no {kind} arc on {pin}")


def derive_checks(lib_dir):
    """Rows of (cell, arc, TT ps, SS/TT, FF/TT) for the flops' setup and hold, large ones alone."""
    rows = {"setup_rising": [], "hold_rising": []}
    skipped = 0
    cache = {}
    for base, pin in CHECK_ARCS:
        for flavor in FLAVORS:
            cell = f"{base}_ASAP7_75t_{SUFFIX[flavor]}"
            for kind in rows:
                values = {}
                for corner in ("TT", "SS", "FF"):
                    path = os.path.join(lib_dir, FILES["SEQ"].format(flavor=flavor, corner=corner))
                    if path not in cache:
                        cache[path] = read_text(path)
                    values[corner] = arc_constraints(cache[path], cell, pin, kind)
                for edge, index in (("rise", 0), ("fall", 1)):
                    typical, slow, fast = (values[corner][index] for corner in ("TT", "SS", "FF"))
                    # Keep a constraint that is large at TT and keeps its sign at the corners
                    if abs(typical) < CHECK_FLOOR_PS or slow * typical <= 0 or fast * typical <= 0:
                        skipped += 1
                        continue
                    rows[kind].append((cell, f"{pin} {kind.split('_')[0]} {edge}", typical,
                                       slow / typical, fast / typical))
    return rows, skipped


def round_away(value, direction):
    """Round to 0.01 in the pessimistic direction."""
    return math.ceil(value * 100 - 1e-9) / 100 if direction > 0 else math.floor(value * 100 + 1e-9) / 100


def sdc_derates(paths):
    """Collect the macro derates that each SDC sets, as {path: {corner: {(early_late, kind): value}}}.

    A derate inside an 'SS', 'FF' or 'TT' arm of a switch counts for that corner, and one
    outside any arm for every corner of the session, under the corner name 'all'.
    """
    found = {}
    pattern = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|cell_check)\s+\$sram_macros\s*$")
    arm = re.compile(r"^(\s*)(" + "|".join(CORNERS) + r")\s*\{\s*$")
    for path in paths:
        values = {}
        with open(path) as handle:
            text = handle.read()
        listed = re.search(r"^set sram_macros \[get_lib_cells \{([^}]*)\}\]", text, re.M)
        if not listed or sorted(name.split("/")[-1] for name in listed.group(1).split()) != sorted(MACROS):
            raise ValueError(f"{path}: sram_macros does not list {', '.join(MACROS)}")
        corner, indent = "all", None
        for line in text.splitlines():
            opened = arm.match(line)
            if opened:
                corner, indent = opened.group(2), opened.group(1)
                continue
            if indent is not None and line == indent + "}":
                corner, indent = "all", None
                continue
            match = pattern.match(line)
            if match:
                key = (match.group(1), match.group(3))
                if key in values.setdefault(corner, {}):
                    raise ValueError(f"{path}: -{key[0]} -{key[1]} is set twice for corner {corner}")
                values[corner][key] = float(match.group(2))
        found[path] = values
    return found


def view_derates(paths):
    """Collect the macro derates of hand-off SDCs, as {path: (corner, {macro: {(early_late, kind): value}})}.

    The timer writes each derate per library cell, and the header names the Liberty files that the
    session had loaded, whose corner the file must carry alone.
    """
    found = {}
    pattern = re.compile(r"^set_timing_derate\s+-(cell_delay|cell_check)\s+-(early|late)\s+([0-9.]+)"
                         r"\s+\[get_lib_cells \{(\w+)/(\w+)\}\]\s*$")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"^# libraries: (.*)$", text, re.M)
        if not header:
            raise ValueError(f"{path}: no libraries line, so the session's corner is unknown")
        corners = set(re.findall(r"_(" + "|".join(CORNERS) + r")_nldm_", header.group(1)))
        if len(corners) != 1:
            raise ValueError(f"{path}: written with Liberty of {len(corners)} corners ({', '.join(sorted(corners))}), not one")
        corner = corners.pop()
        named = re.search(r"_(" + "|".join(CORNERS) + r")\.sdc$", path, re.I)
        if named and named.group(1).upper() != corner:
            raise ValueError(f"{path}: named for {named.group(1).upper()} but written at {corner}")
        values = {}
        for line in text.splitlines():
            if not line.startswith("set_timing_derate") or "get_lib_cells" not in line:
                continue
            match = pattern.match(line)
            if not match or match.group(4) != match.group(5) or match.group(4) not in MACROS:
                raise ValueError(f"{path}: unexpected derate line: {line}")
            key = (match.group(2), match.group(1))
            if key in values.setdefault(match.group(4), {}):
                raise ValueError(f"{path}: -{key[0]} -{key[1]} is set twice on {match.group(4)}")
            values[match.group(4)][key] = float(match.group(3))
        found[path] = (corner, values)
    return found


def judge(path, corner, values, wanted, failed):
    """Print each derate against the derived one; return True if any is kinder or missing."""
    for key, direction in KINDS.items():
        value = wanted[key]
        have = values.get(key)
        label = f"{path} {corner}: -{key[0]} -{key[1]}"
        if have is None:
            print(f"macro_derate: FAIL {label}: no derate on the macros")
            failed = True
        elif (direction > 0 and have < value) or (direction < 0 and have > value):
            print(f"macro_derate: FAIL {label} {have} is kinder than {value:.2f}")
            failed = True
        else:
            print(f"macro_derate: {label} {have} holds against {value:.2f}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM"))
    parser.add_argument("--check", nargs="*", default=[], help="SDC files whose macro derates must be at least as pessimistic")
    parser.add_argument("--views", nargs="*", default=[], help="hand-off SDC files, each written at one corner, held likewise")
    args = parser.parse_args()

    # Compare the kit's cells at SS and FF with TT
    print("macro_derate: kit Liberty from", args.lib_dir)
    rows = derive(args.lib_dir)
    print(f"{'cell':24} {'arc':18} {'TT ps':>8} {'SS/TT':>7} {'FF/TT':>7}")
    for cell, arc, typical, slow, fast in rows:
        print(f"{cell:24} {arc:18} {typical:8.2f} {slow:7.3f} {fast:7.3f}")

    # Compare the flops' setup and hold constraints at SS and FF with TT
    checks, skipped = derive_checks(args.lib_dir)
    for kind, found in checks.items():
        for cell, arc, typical, slow, fast in found:
            print(f"{cell:24} {arc:18} {typical:8.2f} {slow:7.3f} {fast:7.3f}")
        if not found:
            print(f"macro_derate: FAIL no {kind} constraint of {CHECK_FLOOR_PS:.0f} ps or more at TT")
            return 1
    print(f"macro_derate: {skipped} constraints under {CHECK_FLOOR_PS:.0f} ps at TT, or changing sign, left out")

    # Take the extreme ratios of each corner, with the corners' own variation on top, and no
    # kinder than sign-off's least derates on a typical view
    wanted = {}
    for corner, column in (("SS", 3), ("FF", 4), ("TT", None)):
        if column is None:
            late = early = setup = hold = 1.0
        else:
            late = max(row[column] for row in rows)
            early = min(row[column] for row in rows)
            setup = max(row[column] for row in checks["setup_rising"])
            hold = max(row[column] for row in checks["hold_rising"])
            print(f"macro_derate: {corner}/TT delays {early:.3f} to {late:.3f}, setup at most {setup:.3f}, hold at most {hold:.3f}")
        wanted[corner] = {
            ("late", "cell_delay"): max(round_away(late * OCV_LATE, 1), TYPICAL_LATE),
            ("early", "cell_delay"): min(round_away(early * OCV_EARLY, -1), TYPICAL_EARLY),
            ("late", "cell_check"): max(round_away(setup * OCV_LATE, 1), CHECK_LEAST),
            ("early", "cell_check"): max(round_away(hold * OCV_LATE, 1), CHECK_LEAST),
        }
    for corner in CORNERS:
        values = wanted[corner]
        print(f"macro_derate: {corner}: delay late {values[('late', 'cell_delay')]:.2f}"
              f" early {values[('early', 'cell_delay')]:.2f}, setup {values[('late', 'cell_check')]:.2f},"
              f" hold {values[('early', 'cell_check')]:.2f}")

    # Hold each SDC's macro derates to the derived ones
    failed = False
    for path, corners in sdc_derates(args.check).items():
        if "all" in corners and len(corners) > 1:
            print(f"macro_derate: FAIL {path}: macro derates both inside and outside the corner arms")
            failed = True
        elif "all" in corners:
            # One set serves both corners of a session, so each derate answers to the corner whose
            # check it serves: late delays and setup to SS, early delays and hold to FF
            single = {key: wanted["FF" if key[0] == "early" else "SS"][key]
                      for key in KINDS}
            failed = judge(path, "one set", corners["all"], single, failed)
            hold = corners["all"].get(("early", "cell_check"))
            if hold is not None:
                print(f"macro_derate: note: {path} times the SS hold of the macros at x{hold},"
                      f" {wanted['SS'][('early', 'cell_check')]:.2f} in sign-off")
        else:
            for corner in CORNERS:
                if corner not in corners:
                    print(f"macro_derate: FAIL {path}: no macro derates for the {corner} corner")
                    failed = True
                else:
                    failed = judge(path, corner, corners[corner], wanted[corner], failed)

    # Hold each hand-off SDC's derates, macro by macro, to those of the corner it was written at
    try:
        views = view_derates(args.views)
    except ValueError as error:
        print(f"macro_derate: FAIL {error}")
        return 1
    for path, (corner, macros) in views.items():
        print(f"macro_derate: {path} was written at {corner}")
        for macro in MACROS:
            failed = judge(f"{path} {macro}", corner, macros.get(macro, {}), wanted[corner], failed)
    if failed:
        return 1
    if args.check or args.views:
        print("macro_derate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
