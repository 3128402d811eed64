#!/usr/bin/env python3
"""Rerouted nets between two routed DEFs"""

import argparse
import functools
import gzip
import hashlib
import math
import re
import sys
import time
from bisect import bisect_right
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_PINS = {"CLK"}
CLOCK_PORTS = {"core_clk", "apb_clk"}
ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
USES = {"ANALOG", "CLOCK", "GROUND", "POWER", "RESET", "SCAN", "SIGNAL", "TIEOFF"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_VALUE = {"SOURCE", "ORIGINAL", "WEIGHT", "XTALK", "ESTCAP", "FREQUENCY", "SHIELDNET", "PATTERN", "VOLTAGE"}
PUNCTUATION = {"(", ")", "*", "+", ";", "-"}

# Expect each line of a net to open with one of these, as DEF writers lay them out. A line that opens
# otherwise fails as unparsed, because read as loose tokens it could pass for a via after a point.
LINE_STARTS = {"-", "+", "NEW", "(", ";", "MUSTJOIN"}

HEADER = ("net", "class", "clock", "change", "wire_um_before", "wire_um_after",
          "segments_before", "segments_after", "vias_before", "vias_after")


class DefError(Exception):
    pass


class Net:
    __slots__ = ("name", "line", "connections", "use", "rule", "wiring", "shapes", "length", "segments", "vias")

    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.connections = frozenset()
        self.use = None
        self.rule = None
        self.wiring = b""
        self.shapes = None
        self.length = 0.0
        self.segments = 0
        self.vias = 0

    def is_clock(self):
        if self.use == "CLOCK":
            return True
        for owner, pin in self.connections:
            if (owner == "PIN" and pin in CLOCK_PORTS) or (owner != "PIN" and pin in CLOCK_PINS):
                return True
        return False


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.nets = None
        self.specials = None
        self.declared = {}
        self.lines = 0
        self.seconds = 0.0


@functools.lru_cache(maxsize=None)
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# Parse one net's tokens
def parse_net(source, tokens, starts, numbers, special):
    count = len(tokens)

    def fail(message, index):
        index = max(0, min(index, count - 1))
        raise DefError(f"{source}: line {numbers[bisect_right(starts, index) - 1]}: {message}")

    def word(index, what):
        if index >= count:
            fail(f"net ends where {what} was expected", index)
        text = tokens[index]
        if text in PUNCTUATION:
            fail(f"found '{text}' where {what} was expected", index)
        return text

    def integer(index, what):
        if index >= count:
            fail(f"net ends where {what} was expected", index)
        try:
            return int(tokens[index])
        except ValueError:
            fail(f"'{tokens[index]}' is not an integer {what}", index)

    # Read a point
    def point(index, previous):
        if index + 3 >= count:
            fail("net ends inside a point", index)
        values = []
        for offset in (1, 2):
            text = tokens[index + offset]
            if text == "*":
                if previous is None:
                    fail("'*' with no previous point", index + offset)
                values.append(previous[offset - 1])
            else:
                values.append(integer(index + offset, "coordinate"))
        index += 3
        extension = ""
        if tokens[index] != ")":
            if not tokens[index].lstrip("-").isdigit():
                fail(f"expected ')' to close a point, found '{tokens[index]}'", index)
            extension = f"~{int(tokens[index])}"
            index += 1
            if index >= count:
                fail("net ends inside a point", index)
        if tokens[index] != ")":
            fail(f"expected ')' to close a point, found '{tokens[index]}'", index)
        return (values[0], values[1], extension), index + 1

    net = Net(unescape(word(1, "a net name")) if count > 1 and tokens[0] == "-" else None, numbers[0])
    if net.name is None:
        fail("a net must begin with '- name'", 0)
    items = set()
    length = 0.0
    segments = 0
    vias = 0

    # Read one wiring group
    def wiring(index):
        nonlocal length, segments, vias
        while True:
            layer = word(index, "a layer")
            index += 1
            style = ""
            if special:
                style = f" w{integer(index, 'width')}"
                index += 1
                while index + 2 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    style += f" {tokens[index + 1]}={tokens[index + 2]}"
                    index += 3
            else:
                while index < count and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    if tokens[index] == "TAPER":
                        style += " TAPER"
                        index += 1
                    else:
                        style += f" {tokens[index]}={word(index + 1, 'a rule or style')}"
                        index += 2
            if index >= count or tokens[index] not in ("(", "MASK"):
                fail("a wiring statement must start with a point", index)
            level = layer
            previous = None
            last = None
            mask = ""
            while index < count:
                text = tokens[index]
                if text == "(":
                    here = None
                    if index + 3 < count and tokens[index + 3] == ")":
                        try:
                            x_text, y_text = tokens[index + 1], tokens[index + 2]
                            here = (previous[0] if x_text == "*" else int(x_text),
                                    previous[1] if y_text == "*" else int(y_text), "")
                            index += 4
                        except (ValueError, TypeError):
                            here = None
                    if here is None:
                        here, index = point(index, previous)
                    if last in ("point", "via"):
                        ends = sorted((previous, here))
                        item = f"S {level} {ends[0][0]} {ends[0][1]}{ends[0][2]} {ends[1][0]} {ends[1][1]}{ends[1][2]}{style}{mask}"
                        if item not in items:
                            items.add(item)
                            length += math.hypot(here[0] - previous[0], here[1] - previous[1])
                            segments += 1
                    previous = here
                    last = "point"
                    mask = ""
                elif text == "MASK":
                    mask = f" MASK={integer(index + 1, 'mask')}"
                    index += 2
                elif text == "RECT":
                    if last is None or index + 6 >= count or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        fail("RECT needs a point before it and four offsets", index)
                    offsets = " ".join(str(integer(index + offset, "offset")) for offset in range(2, 6))
                    items.add(f"R {level} {previous[0]} {previous[1]} {offsets}{mask}")
                    mask = ""
                    index += 7
                elif text == "VIRTUAL":
                    if last is None or index + 1 >= count or tokens[index + 1] != "(":
                        fail("VIRTUAL needs a point before it and one after", index)
                    here, index = point(index + 1, previous)
                    ends = sorted((previous[:2], here[:2]))
                    items.add(f"I {level} {ends[0][0]} {ends[0][1]} {ends[1][0]} {ends[1][1]}")
                    previous = here
                    last = "point"
                elif text == "NEW":
                    index += 1
                    break
                elif text == "+":
                    return index
                else:
                    if last != "point" or text in PUNCTUATION:
                        fail(f"unexpected '{text}' in wiring; a via must follow a point", index)
                    name = text
                    index += 1
                    orient = ""
                    if index < count and tokens[index] in ORIENTS:
                        orient = f" {tokens[index]}"
                        index += 1
                    if special and index < count and tokens[index] == "DO":
                        if index + 6 >= count or tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                            fail("via array needs DO n BY n STEP x y", index)
                        orient += " DO " + " ".join(str(integer(index + offset, "array value")) for offset in (1, 3, 5, 6))
                        index += 7
                    item = f"V {level} {previous[0]} {previous[1]} {name}{orient}{mask}"
                    if item not in items:
                        items.add(item)
                        vias += 1
                    # Name the layer past a via after the via, as only the LEF knows the via's far layer
                    level = f"{layer}>{name}"
                    last = "via"
                    mask = ""
            else:
                return index

    # Read the connections
    index = 2
    connections = set()
    while index < count and tokens[index] in ("(", "MUSTJOIN"):
        if tokens[index] == "MUSTJOIN":
            index += 1
            if index >= count or tokens[index] != "(":
                fail("MUSTJOIN needs a connection", index)
        owner = tokens[index + 1] if index + 1 < count and tokens[index + 1] == "*" else word(index + 1, "an instance or PIN")
        pin = word(index + 2, "a pin")
        index += 3
        if index + 1 < count and tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
            index += 2
        if index >= count or tokens[index] != ")":
            fail("expected ')' to close a connection", index)
        index += 1
        connections.add(("PIN", unescape(pin)) if owner == "PIN" else (unescape(owner), unescape(pin)))
    net.connections = frozenset(connections)

    # Read the net's properties and wiring
    kinds = SPECIAL_ROUTE_KINDS if special else ROUTE_KINDS
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            fail(f"expected '+ keyword', found '{tokens[index]}'", index)
        key = tokens[index + 1]
        index += 2
        if key in kinds:
            if key == "SHIELD":
                index += 1
            index = wiring(index)
        elif key == "USE":
            net.use = word(index, "a use")
            if net.use not in USES:
                fail(f"unknown use '{net.use}'", index)
            index += 1
        elif key == "NONDEFAULTRULE":
            net.rule = word(index, "a rule")
            index += 1
        elif key in ONE_VALUE:
            word(index, f"a value of {key}")
            index += 1
        elif key == "FIXEDBUMP":
            pass
        elif key == "PROPERTY":
            word(index, "a property")
            while index < count and tokens[index] != "+":
                index += 1
        elif special and key in ("RECT", "POLYGON"):
            layer = word(index, "a layer")
            index += 1
            shape = []
            previous = None
            while index < count and tokens[index] in ("(", "+"):
                if tokens[index] == "+":
                    if index + 2 < count and tokens[index + 1] == "MASK":
                        shape.append(f"MASK={tokens[index + 2]}")
                        index += 3
                        continue
                    break
                previous, index = point(index, previous)
                shape.append(f"{previous[0]},{previous[1]}")
            items.add(f"{key[0]} {layer} {' '.join(shape)}")
        elif special and key == "VIA":
            name = word(index, "a via")
            index += 1
            orient = ""
            if index < count and tokens[index] in ORIENTS:
                orient = f" {tokens[index]}"
                index += 1
            previous = None
            while index < count and tokens[index] == "(":
                previous, index = point(index, previous)
                items.add(f"V {previous[0]} {previous[1]} {name}{orient}")
                vias += 1
        else:
            fail(f"unknown net keyword '+ {key}'", index - 1)

    # Keep only a digest of the sorted shapes, so that the reader processes hand back little.
    # Clock nets keep their shapes as well, for the report.
    net.wiring = hashlib.blake2b("\n".join(sorted(items)).encode(), digest_size=16).digest() if items else b""
    if net.is_clock():
        net.shapes = frozenset(items)
    net.length = length
    net.segments = segments
    net.vias = vias
    return net


# Read one NETS or SPECIALNETS section
def read_section(source, lines, section, declared, special):
    nets = {}
    tokens, starts, numbers = [], [], []

    # Close the net under way and file it by name
    def finish():
        net = parse_net(source, tokens, starts, numbers, special)
        if net.name in nets:
            raise DefError(f"{source}: line {numbers[0]}: net {net.name} appears twice in {section}"
                           f" (also at line {nets[net.name].line})")
        nets[net.name] = net

    for number, line in lines:
        words = line.split()
        if not words:
            continue
        first = words[0]
        if first[0] == "#":
            continue
        if first == "END":
            if words[1:] != [section]:
                raise DefError(f"{source}: line {number}: found '{line.strip()}' inside {section}")
            if tokens:
                raise DefError(f"{source}: line {numbers[0]}: net at the end of {section} has no ';'")
            if len(nets) != declared:
                raise DefError(f"{source}: {section} declares {declared} nets but holds {len(nets)}")
            return nets, number
        if first not in LINE_STARTS or (not tokens and first != "-"):
            raise DefError(f"{source}: line {number}: cannot parse '{line.strip()}' in {section}")
        while ";" in line and ";" in words:
            cut = words.index(";")
            starts.append(len(tokens))
            numbers.append(number)
            tokens.extend(words[:cut])
            finish()
            tokens.clear()
            starts.clear()
            numbers.clear()
            words = words[cut + 1:]
        if words:
            if not tokens and words[0] != "-":
                raise DefError(f"{source}: line {number}: cannot parse '{line.strip()}' in {section}")
            starts.append(len(tokens))
            numbers.append(number)
            tokens.extend(words)
    raise DefError(f"{source}: file ends inside {section}")


# Stream a DEF and keep its units and nets
def read_def(path):
    started = time.monotonic()
    design = Design(path)
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
            lines = enumerate(handle, 1)
            ended = False
            number = 0
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design.units = int(words[3])
                elif head == "DESIGN":
                    design.name = words[1]
                elif head in ("NETS", "SPECIALNETS"):
                    if head in design.declared:
                        raise DefError(f"{path}: line {number}: a second {head} section")
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise DefError(f"{path}: line {number}: cannot parse '{line.strip()}'")
                    design.declared[head] = int(words[1])
                    nets, number = read_section(path, lines, head, design.declared[head], head == "SPECIALNETS")
                    if head == "NETS":
                        design.nets = nets
                    else:
                        design.specials = nets
                elif head == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
            design.lines = number
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise DefError(f"{path}: cannot read: {error}")
    if design.nets is None:
        raise DefError(f"{path}: no NETS section")
    if not ended:
        raise DefError(f"{path}: no END DESIGN, the file looks cut short")
    if not design.units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if design.specials is None:
        design.specials = {}
    design.seconds = time.monotonic() - started
    return design


# Split a Tcl list into its words
def tcl_words(text):
    words = []
    index = 0
    size = len(text)
    while True:
        while index < size and text[index].isspace():
            index += 1
        if index >= size:
            return words
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < size and depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise ValueError("unbalanced braces")
            words.append(text[start:index - 1])
        elif text[index] == '"':
            end = index + 1
            while end < size and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= size:
                raise ValueError("unclosed quote")
            words.append(unescape(text[index + 1:end]))
            index = end + 1
        else:
            start = index
            while index < size and not text[index].isspace():
                if text[index] in "[$":
                    raise ValueError(f"substitution in '{text[start:]}' cannot be read without Tcl")
                index += 2 if text[index] == "\\" else 1
            words.append(unescape(text[start:index]))
        if index < size and not text[index].isspace():
            raise ValueError(f"extra characters after a word at '{text[index:index + 20]}'")


# Read the planned nets from the plan's 'set eco_nets' line
def read_plan(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"{path}: cannot read the plan: {error}")
    found = list(re.finditer(r"^[ \t]*set[ \t]+eco_nets[ \t]+", text, re.M))
    if len(found) != 1:
        raise DefError(f"{path}: expected one 'set eco_nets' line, found {len(found)}")
    rest = text[found[0].end():]
    try:
        value = tcl_words(rest.split("\n", 1)[0]) if not rest.startswith("{") else None
        if value is None:
            # Take the braced value, which may run over several lines
            depth = 0
            for index, character in enumerate(rest):
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise ValueError("unbalanced braces")
            names = tcl_words(rest[1:index])
        else:
            if len(value) != 1:
                raise ValueError("'set eco_nets' takes one value")
            names = tcl_words(value[0])
    except ValueError as error:
        raise DefError(f"{path}: cannot parse 'set eco_nets': {error}")
    if not names:
        raise DefError(f"{path}: 'set eco_nets' names no nets")
    return names


def microns(net, units):
    return "-" if net is None else f"{net.length / units:.3f}"


# Tell how a net differs between the two files
def changes(before, after):
    found = []
    if before is None:
        found.append("added")
    elif after is None:
        found.append("removed")
    else:
        if before.wiring != after.wiring or before.rule != after.rule:
            found.append("rerouted")
        if before.connections != after.connections:
            found.append("connections")
        if before.use != after.use:
            found.append("use")
    return found


def is_rerouted(before, after):
    old = before.wiring if before else b""
    new = after.wiring if after else b""
    return old != new or (before and after and before.rule != after.rule)


def describe(design, label):
    clocks = sum(net.is_clock() for net in design.nets.values())
    print(f"{label}: {design.path}: {len(design.nets)} nets ({clocks} clock), {len(design.specials)} special nets,"
          f" {design.lines} lines in {design.seconds:.1f} s")


def compare(options):
    started = time.monotonic()
    problems = []

    # Read the plan and both DEFs side by side
    planned = read_plan(options.plan)
    print(f"plan: {options.plan}: {len(planned)} planned nets")
    if len(set(planned)) != len(planned):
        print(f"note: the plan names {len(planned) - len(set(planned))} nets twice")
    planned = set(planned)
    with ProcessPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(read_def, path) for path in (options.before, options.after)]
        before, after = [job.result() for job in jobs]
    describe(before, "before")
    describe(after, "after")
    if before.units != after.units:
        raise DefError(f"DEF units differ: {before.units} before, {after.units} after")
    if before.name != after.name:
        problems.append(f"design names differ: {before.name} before, {after.name} after")
    units = before.units

    # Compare every net of either file
    names = sorted(set(before.nets) | set(after.nets))
    rows = []
    rerouted = []
    for name in names:
        old = before.nets.get(name)
        new = after.nets.get(name)
        found = changes(old, new)
        if not found:
            continue
        clock = (old is not None and old.is_clock()) or (new is not None and new.is_clock())
        if is_rerouted(old, new):
            rerouted.append(name)
        rows.append((name, "planned" if name in planned else "unplanned", "yes" if clock else "no", "+".join(found),
                     microns(old, units), microns(new, units),
                     "-" if old is None else old.segments, "-" if new is None else new.segments,
                     "-" if old is None else old.vias, "-" if new is None else new.vias))
    added = [name for name in names if name not in before.nets]
    removed = [name for name in names if name not in after.nets]
    rewired = [row[0] for row in rows if "connections" in row[3]]

    # Check the clock nets
    clocks_before = {name for name, net in before.nets.items() if net.is_clock()}
    clocks_after = {name for name, net in after.nets.items() if net.is_clock()}
    for name in sorted(clocks_before - clocks_after):
        problems.append(f"clock net {name} is no longer a clock net" if name in after.nets else f"clock net {name} was removed")
    for name in sorted(clocks_after - clocks_before):
        problems.append(f"net {name} became a clock net" if name in before.nets else f"clock net {name} was added")
    clock_changes = []
    for name in sorted(clocks_before | clocks_after):
        found = changes(before.nets.get(name), after.nets.get(name))
        if found:
            clock_changes.append(name)
            old, new = before.nets.get(name), after.nets.get(name)
            detail = ""
            if old is not None and new is not None and old.shapes is not None and new.shapes is not None:
                detail = f", shapes {len(old.shapes - new.shapes)} gone and {len(new.shapes - old.shapes)} new"
            problems.append(f"clock net {name} changed ({'+'.join(found)}{detail})")
    clocks = len(clocks_before | clocks_after)

    # Check the plan against what changed
    for name in sorted(planned):
        if name not in before.nets and name not in after.nets:
            problems.append(f"planned net {name} is in neither DEF")
        elif name not in rerouted:
            problems.append(f"planned net {name} was not rerouted")
    planned_count = sum(name in planned for name in rerouted)
    others = [name for name in rerouted if name not in planned]
    if options.max is not None and len(rerouted) > options.max:
        problems.append(f"{len(rerouted)} nets rerouted, more than the {options.max} allowed")

    # Compare the special nets apart
    special_changes = [name for name in sorted(set(before.specials) | set(after.specials))
                       if changes(before.specials.get(name), after.specials.get(name))]

    # Write the table
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    rows.sort(key=lambda row: (row[1] != "planned", row[0]))
    with open(out, "w") as handle:
        handle.write("\t".join(HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")

    # Report
    total_before = sum(before.nets[name].length for name in rerouted if name in before.nets) / units
    total_after = sum(after.nets[name].length for name in rerouted if name in after.nets) / units
    print(f"nets: {len(before.nets)} before, {len(after.nets)} after, {len(added)} added, {len(removed)} removed,"
          f" {len(rewired)} with changed connections")
    print(f"rerouted: {len(rerouted)} nets, {planned_count} planned and {len(others)} others,"
          f" wire {total_before:.3f} um before and {total_after:.3f} um after")
    for name in others:
        print(f"  unplanned: {name}")
    for name in added:
        print(f"  added: {name}")
    for name in removed:
        print(f"  removed: {name}")
    for name in rewired:
        if name not in rerouted:
            print(f"  connections changed, wiring kept: {name}")
    print(f"clock nets: {len(clocks_before)} before, {len(clocks_after)} after, {len(clock_changes)} changed")
    print(f"special nets: {len(before.specials)} before, {len(after.specials)} after, {len(special_changes)} changed"
          + (f" ({', '.join(special_changes)})" if special_changes else ""))
    print(f"table: {out}, {len(rows)} rows")
    print(f"compared in {time.monotonic() - started:.1f} s")
    summary = (f"{len(rerouted)} nets rerouted ({planned_count} planned, {len(others)} others),"
               f" {len(clock_changes)} clock nets changed of {clocks}")
    if problems:
        for problem in problems:
            print(f"error: {problem}")
        shown = "; ".join(problems[:3]) + (f"; and {len(problems) - 3} more" if len(problems) > 3 else "")
        print(f"rerouted_nets: FAIL, {summary}: {shown}")
        return 1
    print(f"rerouted_nets: PASS, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the routed nets of two DEFs of one design.")
    parser.add_argument("--before", default=ROOT / "build/flow/final/dammam_wge.def", help="routed DEF before the change")
    parser.add_argument("--after", default=ROOT / "build/eco/final/dammam_wge.def", help="routed DEF after the change")
    parser.add_argument("--plan", default=ROOT / "build/eco/plan/edits.tcl", help="edit script with 'set eco_nets'")
    parser.add_argument("--out", required=True, help="table of the changed nets (TSV)")
    parser.add_argument("--max", type=int, default=None, help="fail if more nets than this are rerouted")
    options = parser.parse_args()
    try:
        return compare(options)
    except DefError as error:
        print(f"error: {error}")
        print(f"rerouted_nets: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
