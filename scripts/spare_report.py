#!/usr/bin/env python3
# Spare cell list

import argparse
import math
import re
import sys

NAME = re.compile(r'^(?P<prefix>[a-z]+)_(?P<region>[a-z]+)_(?P<cluster>\d+)_(?P<kind>[a-z0-9]+)(?:_(?P<index>\d+))?$')


def read_components(path, prefix):
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    spares = []
    for entry in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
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
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--prefix', default='spare')
    parser.add_argument('--list', required=True, help='one line a cell')
    parser.add_argument('--clusters', required=True, help='one line a cluster')
    args = parser.parse_args()

    # Read the spares and write the list
    spares = read_components(args.def_file, args.prefix)
    if not spares:
        print(f'spare_report: FAIL, no {args.prefix}_* cell in {args.def_file}', flush=True)
        return 1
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
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (AttributeError, ValueError, OSError) as error:
        print(f'spare_report: FAIL, could not read the layout: {error!r}', flush=True)
        sys.exit(2)
