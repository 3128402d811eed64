#!/usr/bin/env python3
# Hold buffer count by the pin fed

import argparse
import re
import sys

from netlist import Netlist

HOLD_NAME = re.compile(r'^hold\d+$')
KINDS = ('sram_input', 'scan_input', 'other')


def endpoints(netlist, net, seen):
    """Give the pins that a net reaches through hold buffers, as (instance, pin)."""
    found = []
    for instance, pin in netlist.loads.get(net, []):
        if HOLD_NAME.match(instance) and instance not in seen:
            seen.add(instance)
            output = netlist.pin_net(instance, 'Y')
            if output is not None:
                found.extend(endpoints(netlist, output, seen))
        else:
            found.append((instance, pin))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--limit', type=int, help='most hold buffers allowed in all')
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    buffers = sorted(name for name in netlist.instances if HOLD_NAME.match(name))
    print(f'hold_buffers: {len(buffers)} in {args.netlist}', flush=True)

    # Sort each buffer by the pins at the end of its string, SRAM inputs first
    counts = dict.fromkeys(KINDS, 0)
    masters = {}
    for name in buffers:
        master = netlist.instances[name][0]
        masters[master] = masters.get(master, 0) + 1
        output = netlist.pin_net(name, 'Y')
        if output is None:
            print(f'hold_buffers: FAIL {name} has no output net', flush=True)
            return 1
        pins = endpoints(netlist, output, {name})
        if any(netlist.instances[instance][0].startswith('fake') for instance, pin in pins):
            kind = 'sram_input'
        elif any(pin == 'SI' for instance, pin in pins):
            kind = 'scan_input'
        else:
            kind = 'other'
        counts[kind] += 1

    for master, count in sorted(masters.items()):
        print(f'hold_buffers: {master} {count}')
    for kind in KINDS:
        print(f'hold_buffers: {kind} {counts[kind]}')
    if args.limit is not None:
        ok = len(buffers) <= args.limit
        print(f'hold_buffers: {"PASS" if ok else "FAIL"} count: {len(buffers)}, limit {args.limit}', flush=True)
        return 0 if ok else 1
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (KeyError, ValueError, IndexError, OSError) as error:
        print(f'hold_buffers: FAIL, could not read the netlist: {error!r}', flush=True)
        sys.exit(2)
