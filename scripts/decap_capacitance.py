#!/usr/bin/env python3
"""Decap capacitance from the kit's cell netlists"""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")


def read_subcircuits(path):
    """Return every subcircuit of a SPICE file by name, continuation lines joined."""
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    subcircuits = {}
    name = None
    for line in lines:
        lowered = line.lower()
        if lowered.startswith(".subckt"):
            name = line.split()[1]
            subcircuits[name] = [line]
        elif name is not None:
            subcircuits[name].append(line)
            if lowered.startswith(".ends"):
                name = None
    return subcircuits


def cell_deck(cell, subcircuits):
    """Write the cell and the parasitic subcircuits it calls, in the form ngspice takes with OSDI."""
    needed = [cell]
    deck = []
    while needed:
        name = needed.pop()
        if name not in subcircuits:
            raise SystemExit(f"decap_capacitance: subcircuit {name} not in the netlist")
        for line in subcircuits[name]:
            # Drop the extractor's coordinates, which ngspice would read as parameters
            line = re.sub(r"\s\$\S*", "", line)
            fields = line.split()
            if not fields or line.startswith("*"):
                continue
            first = fields[0].lower()
            if first.startswith("x"):
                needed.append(fields[-1])
            elif first.startswith("m"):
                # BSIM-CMG through OSDI takes N devices, and its fins set the width.
                fields[0] = "N" + fields[0][1:]
                fields = [field for field in fields if not field.lower().startswith("w=")]
                line = " ".join(fields)
            deck.append(line)
        deck.append("")
    return "\n".join(deck)


def simulate(cell, subcircuits, model, osdi, vdd, frequency, work):
    """Return the capacitance in fF and the leakage in pA between VDD and VSS."""
    folder = os.path.join(work, cell)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {osdi}\n")
    with open(os.path.join(folder, "deck.sp"), "w") as handle:
        handle.write(f"* {cell} between VDD and VSS\n")
        handle.write(f".include {model}\n")
        handle.write(cell_deck(cell, subcircuits) + "\n")
        handle.write(f"X1 vss vdd {cell}\n")
        handle.write(f"Vdd vdd 0 DC {vdd} AC 1\n")
        handle.write("Vss vss 0 DC 0\n")
        handle.write(".control\n")
        handle.write("op\n")
        handle.write("print -i(Vdd)\n")
        handle.write(f"ac lin 1 {frequency} {frequency}\n")
        handle.write("print imag(-i(Vdd))\n")
        handle.write(".endc\n.end\n")
    result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True,
                            timeout=300)
    with open(os.path.join(folder, "ngspice.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"decap_capacitance: ngspice failed on {cell}, see {folder}/ngspice.log")
    leakage = re.search(r"^-i\(vdd\)\s*=\s*(\S+)", result.stdout, re.MULTILINE)
    imaginary = re.search(r"^imag\(-i\(vdd\)\)\s*=\s*(\S+)", result.stdout, re.MULTILINE)
    if not leakage or not imaginary:
        raise SystemExit(f"decap_capacitance: no result for {cell} in {folder}/ngspice.log")
    imaginary = float(imaginary.group(1))
    if imaginary <= 0:
        raise SystemExit(f"decap_capacitance: {cell} is not capacitive ({imaginary} S)")
    capacitance = imaginary / (2 * math.pi * frequency) * 1e15
    return capacitance, float(leakage.group(1)) * 1e12


def cell_width(lef, cell):
    """Return a cell's width in um from its LEF."""
    with open(lef) as handle:
        text = handle.read()
    match = re.search(rf"MACRO {re.escape(cell)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.DOTALL)
    if not match:
        raise SystemExit(f"decap_capacitance: {cell} not in {lef}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--netlist", default=f"{PDK_ROOT}/asap7/netlist/asap7sc7p5t_28_R.sp")
    parser.add_argument("--model", default=f"{PDK_ROOT}/asap7/models/ngspice/7nm_TT.pm")
    parser.add_argument("--osdi", default=f"{PDK_ROOT}/asap7/models/osdi/bsimcmg.osdi")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--vdd", type=float, default=0.7)
    parser.add_argument("--frequency", type=float, default=1e9)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", default=None)
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="decap_capacitance.")
    subcircuits = read_subcircuits(args.netlist)
    rows = []
    for cell in args.cells:
        capacitance, leakage = simulate(cell, subcircuits, args.model, args.osdi, args.vdd,
                                        args.frequency, work)
        width, height = cell_width(args.lef, cell)
        rows.append((cell, width, capacitance, capacitance / (width * height), leakage))
        print(f"decap_capacitance: {cell} {capacitance:.3f} fF, {leakage:.1f} pA, {width} um wide")

    # Write the table that the decap step reads
    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/decap_capacitance.py: ngspice, {os.path.basename(args.netlist)}, "
                     f"{os.path.basename(args.model)}, {args.vdd} V, {args.frequency:g} Hz\n")
        handle.write("cell\twidth_um\tcapacitance_ff\tff_per_um2\tleakage_pa\n")
        for cell, width, capacitance, density, leakage in rows:
            handle.write(f"{cell}\t{width}\t{capacitance:.3f}\t{density:.2f}\t{leakage:.1f}\n")
    print(f"decap_capacitance: {len(rows)} cells written to {args.out}, decks in {work}")


if __name__ == "__main__":
    sys.exit(main())
