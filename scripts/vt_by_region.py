#!/usr/bin/env python3
# Threshold voltage by region

import argparse
import re
import sys

from check_vt_share import CELL, FLAVORS, MACRO, PHYSICAL, SLVT_LIMIT_PCT, read_components
from netlist import OUTPUT_PIN, Netlist

ARRAY_CELL = re.compile(r'^u_mac_array\.g_row\[\d+\]\.g_col\[\d+\]\.u_cell\.')
LOOP_REGISTER = re.compile(r'\.u_cell\.(accumulator|exponent)(\[\d+\])?$')
MULTIPLY_REGISTER = re.compile(r'\.u_cell\.(product|product_exp|first)(\[\d+\])?$')
SEQUENTIAL = re.compile(r'^(SDF|DFF|ICG|fake)')

# Name each cell's region by its instance name, first match wins
REGIONS = [
    ('array drain multiplexers', re.compile(r'^u_mac_array\.')),
    ('feeder', re.compile(r'^u_feeder\.')),
    ('drain', re.compile(r'^u_(grad_acc|grad_out)\.')),
    ('input side', re.compile(r'^u_(act_in|err_quant)\.')),
    ('control', re.compile(r'^u_(tile_ctrl|apb_regs)\.')),
    ('SRAM wrappers', re.compile(r'^u_(act_tile|err_tile|grad_bank|quant_rf)\d*\.')),
    ('reset synchronizers', re.compile(r'^u_(core_rst|apb_rst)\.')),
    ('spare tie cells', re.compile(r'^spare_[a-z]+_\d+_tie$')),
    ('spares', re.compile(r'^spare_')),
    ('hold buffers', re.compile(r'^hold\d+$')),
    ('port buffers', re.compile(r'^(input|output)\d+$')),
    ('clock tree', re.compile(r'^clkbuf_')),
    ('repair buffers', re.compile(r'^(rebuffer|load_slew)\d+$')),
    ('logic rebuilt by repair', re.compile(r'^remap\d+$')),
    ('top-level logic', re.compile(r'^_\d+_$')),
]
ARRAY_ROWS = ['array cells, loop', 'array cells, multiply', 'array cells, to the drain', 'array cells, both cones',
              'array cells, together']


def register_kind(name):
    if LOOP_REGISTER.search(name):
        return 'loop'
    if MULTIPLY_REGISTER.search(name):
        return 'multiply'
    return None


def cones(netlist, cells):
    """Sort each array cell's logic by the registers that its outputs reach."""
    reached = {}

    def reach(instance):
        if instance in reached:
            return reached[instance]
        reached[instance] = set()
        kinds = set()
        master, pins = netlist.instances[instance]
        for pin, net in pins.items():
            if not OUTPUT_PIN.search(pin):
                continue
            for load, _ in netlist.loads.get(netlist.find(net), []):
                if SEQUENTIAL.match(netlist.instances[load][0]):
                    kind = register_kind(load)
                    if kind:
                        kinds.add(kind)
                else:
                    kinds |= reach(load)
        reached[instance] = kinds
        return kinds

    sorted_cells = {}
    for name in cells:
        if name not in netlist.instances:
            raise ValueError(f'{name} is in the DEF but not in the netlist')
        kind = register_kind(name)
        if kind is None:
            kinds = reach(name)
            kind = kinds.pop() if len(kinds) == 1 else ('both' if kinds else 'drain')
        sorted_cells[name] = kind
    return sorted_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', help='the same layout\'s netlist, to split the array cells by cone')
    args = parser.parse_args()

    # Read the standard cells and their flavors
    components = read_components(args.def_file)
    print(f'vt_by_region: {len(components)} components in {args.def_file}', flush=True)
    flavors = {}
    for name, master in components:
        if MACRO.match(master):
            continue
        match = CELL.match(master)
        if not match or match.group(2) not in FLAVORS:
            raise ValueError(f'{name} has master {master} of no known flavor')
        if not PHYSICAL.match(match.group(1)):
            flavors[name.replace('\\', '')] = FLAVORS[match.group(2)]

    # Split the array cells into the loop and multiply cones
    array_cells = [name for name in flavors if ARRAY_CELL.match(name)]
    if args.netlist:
        print(f'vt_by_region: sorting {len(array_cells)} array cell instances by register fan-in', flush=True)
        kinds = cones(Netlist(args.netlist), array_cells)
    else:
        print('vt_by_region: no netlist, array cell logic is counted together', flush=True)
        kinds = {name: None for name in array_cells}

    # Count each region
    rows = ARRAY_ROWS + [region for region, _ in REGIONS] + ['other']
    counts = {row: dict.fromkeys(FLAVORS.values(), 0) for row in rows}
    strays = []
    for name, flavor in flavors.items():
        if name in kinds:
            row = {'loop': ARRAY_ROWS[0], 'multiply': ARRAY_ROWS[1], 'drain': ARRAY_ROWS[2],
                   'both': ARRAY_ROWS[3]}.get(kinds[name], ARRAY_ROWS[4])
        else:
            row = next((region for region, pattern in REGIONS if pattern.match(name)), 'other')
        counts[row][flavor] += 1
        if row == 'other':
            strays.append(name)
    if strays:
        print(f'vt_by_region: FAIL, {len(strays)} cells in no region, such as {strays[:5]}', flush=True)
        return 1

    # Print the table
    total = dict.fromkeys(FLAVORS.values(), 0)
    for flavor in total:
        total[flavor] = sum(counts[row][flavor] for row in rows)
    everything = sum(total.values())
    print(f'{"region":28s} {"LVT":>7s} {"RVT":>7s} {"SLVT":>7s} {"cells":>7s} {"SLVT %":>7s} {"of SLVT":>8s}')
    for row in rows[:-1]:
        cells = sum(counts[row].values())
        if not cells:
            continue
        slvt = counts[row]['SLVT']
        print(f'{row:28s} {counts[row]["LVT"]:7d} {counts[row]["RVT"]:7d} {slvt:7d} {cells:7d} '
              f'{100.0 * slvt / cells:6.2f}% {100.0 * slvt / max(total["SLVT"], 1):7.2f}%')
    share = 100.0 * total['SLVT'] / everything
    print(f'{"total":28s} {total["LVT"]:7d} {total["RVT"]:7d} {total["SLVT"]:7d} {everything:7d} {share:6.2f}%')
    allowed = int(everything * SLVT_LIMIT_PCT / 100)
    print(f'vt_by_region: SLVT {total["SLVT"]} of {everything} logic cells ({share:.2f}%), '
          f'the {SLVT_LIMIT_PCT:.0f}% cap allows {allowed}', flush=True)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f'vt_by_region: FAIL, could not read the layout: {error}', flush=True)
        sys.exit(2)
