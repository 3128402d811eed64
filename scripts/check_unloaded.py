#!/usr/bin/env python3
"""Find the cells whose outputs drive nothing in a flat netlist, spares aside."""

import argparse
import sys

from netlist import OUTPUT_PIN, Netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spare-prefix", default="spare_", help="instances of this prefix are spares, whose outputs stay open")
    parser.add_argument("--allow", type=int, default=0, help="number of such cells allowed")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"check_unloaded: FAIL {error}")
        return 1

    # List each cell of which no output reaches a load or a port. A full adder that uses one of its
    # two outputs, or a macro with unread data bits, drives something.
    unloaded = []
    outputs = 0
    spares = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        if name.startswith(args.spare_prefix):
            spares += 1
            continue
        driven = [pin for pin in pins if OUTPUT_PIN.search(pin)]
        outputs += len(driven)
        if driven and not any(netlist.loads.get(netlist.pin_net(name, pin)) or netlist.pin_net(name, pin) in netlist.ports
                              for pin in driven):
            unloaded.append((name, master, "/".join(driven)))
    if outputs == 0:
        print(f"check_unloaded: FAIL no output pin read in {args.netlist}")
        return 1
    print(f"check_unloaded: {outputs} output pins of {len(netlist.instances) - spares} cells, {spares} spares left out")
    for name, master, pin in unloaded:
        print(f"check_unloaded: {name} ({master}, {pin}) drives nothing")
    if len(unloaded) > args.allow:
        print(f"check_unloaded: FAIL, {len(unloaded)} cells drive nothing, {args.allow} allowed")
        return 1
    print(f"check_unloaded: PASS, {len(unloaded)} cells drive nothing, {args.allow} allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
