#!/usr/bin/env python3
# Spare cell list

import argparse
import collections
import math
import re
import sys

NAME = re.compile(r'^(?P<prefix>[a-z]+)_(?P<region>[a-z]+)_(?P<cluster>\d+)_(?P<kind>[a-z0-9]+(?:_[a-z][a-z0-9]*)*)'
                  r'(?:_(?P<index>\d+))?$')
NET = re.compile(r'^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)', re.M)
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def read_components(text, prefix):
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    spares = []
    masters = {}
    for entry in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if match:
            masters[match.group(1)] = match.group(2)
        if not match or not match.group(1).startswith(prefix + '_'):
            continue
        name, master, rest = match.groups()
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', rest)
        if not place:
            raise ValueError(f'{name} is not placed')
        parts = NAME.match(name)
        if not parts or parts.group('prefix') != prefix:
            raise ValueError(f'{name} does not follow {prefix}_<region>_<cluster>_<kind>[_<index>]')
        spares.append({
            'name': name, 'master': master, 'x': int(place.group(2)) / dbu, 'y': int(place.group(3)) / dbu,
            'region': parts.group('region'), 'cluster': int(parts.group('cluster')), 'kind': parts.group('kind'),
        })
    return spares, masters


def read_nets(text):
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not section:
        raise ValueError('no NETS section')
    nets = {}
    pins = {}
    for match in NET.finditer(section.group(1)):
        connections = CONNECTION.findall(match.group(2))
        nets[match.group(1)] = connections
        for connection in connections:
            pins[connection] = match.group(1)
    return nets, pins


def clock_source(flop, masters, nets, pins):
    """Follow a flop's clock up through buffers and inverters to a clock gate or a clock port."""
    net = pins[(flop, 'CLK')]
    for _ in range(100):
        drivers = [(cell, pin) for cell, pin in nets[net] if cell == 'PIN' or pin in ('Y', 'GCLK')]
        if len(drivers) != 1:
            raise ValueError(f'clock net {net} of {flop} has drivers {drivers}')
        cell, pin = drivers[0]
        if cell == 'PIN':
            return 'free', pin
        master = masters.get(cell, '')
        if master.startswith('ICG') and pin == 'GCLK':
            return 'gated', cell
        if not master.startswith(('BUF', 'INV', 'HB')) or (cell, 'A') not in pins:
            raise ValueError(f'clock of {flop} comes from {cell} ({master}) pin {pin}, not a buffer, gate or port')
        net = pins[(cell, 'A')]
    raise ValueError(f'clock of {flop} passes more than 100 buffers')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--prefix', default='spare')
    parser.add_argument('--list', required=True, help='one line a cell')
    parser.add_argument('--clusters', required=True, help='one line a cluster')
    args = parser.parse_args()

    # Read the spares
    text = open(args.def_file).read()
    spares, masters = read_components(text, args.prefix)
    if not spares:
        print(f'spare_report: FAIL, no {args.prefix}_* cell in {args.def_file}', flush=True)
        return 1
    print(f'spare_report: {len(spares)} spare cells in {args.def_file}', flush=True)

    # Trace each spare flop's clock to a clock gate or a clock port
    nets, pins = read_nets(text)
    leaves = {}
    for spare in spares:
        if (spare['name'], 'CLK') in pins:
            leaves[spare['name']] = clock_source(spare['name'], masters, nets, pins)

    # Write the list
    spares.sort(key=lambda spare: (spare['region'], spare['cluster'], spare['name']))
    with open(args.list, 'w') as out:
        out.write('name\tmaster\tx_um\ty_um\tregion\n')
        for spare in spares:
            out.write(f"{spare['name']}\t{spare['master']}\t{spare['x']:.3f}\t{spare['y']:.3f}\t{spare['region']}\n")

    # Group by cluster and write the table
    kinds = sorted({spare['kind'] for spare in spares})
    clusters = {}
    for spare in spares:
        clusters.setdefault((spare['region'], spare['cluster']), []).append(spare)
    with open(args.clusters, 'w') as out:
        out.write('region\tcluster\tx_um\ty_um\tspread_um\t' + '\t'.join(kinds) + '\n')
        for (region, number), cells in sorted(clusters.items(), key=lambda item: (item[0][0], item[0][1])):
            x = sum(cell['x'] for cell in cells) / len(cells)
            y = sum(cell['y'] for cell in cells) / len(cells)
            spread = max(math.hypot(cell['x'] - x, cell['y'] - y) for cell in cells)
            counts = [sum(1 for cell in cells if cell['kind'] == kind) for kind in kinds]
            out.write(f'{region}\t{number}\t{x:.2f}\t{y:.2f}\t{spread:.2f}\t' + '\t'.join(map(str, counts)) + '\n')

    # Summarize
    regions = {}
    for region, number in clusters:
        regions[region] = regions.get(region, 0) + 1
    by_kind = {kind: sum(1 for spare in spares if spare['kind'] == kind) for kind in kinds}
    print(f'spare_report: {len(spares)} cells in {len(clusters)} clusters, '
          + ', '.join(f'{region} {count}' for region, count in sorted(regions.items())), flush=True)
    print('spare_report: by kind ' + ', '.join(f'{kind} {count}' for kind, count in by_kind.items()), flush=True)
    for region in sorted(regions):
        flops = [leaves[spare['name']] for spare in spares if spare['region'] == region and spare['name'] in leaves]
        gated = sum(1 for leaf, source in flops if leaf == 'gated')
        roots = collections.Counter(source for leaf, source in flops if leaf == 'free')
        free = ', '.join(f'{root} {count}' for root, count in sorted(roots.items()))
        print(f'spare_report: {region}: {len(flops)} spare flops, {gated} on gated leaves, '
              f'{len(flops) - gated} on free-running leaves' + (f' ({free})' if free else ''), flush=True)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (AttributeError, ValueError, OSError) as error:
        print(f'spare_report: FAIL, could not read the layout: {error!r}', flush=True)
        sys.exit(2)
