#!/usr/bin/env python3
# Threshold voltage share

import argparse
import re
import sys

SLVT_LIMIT_PCT = 25.0
FLAVORS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}
CELL = re.compile(r'^(\w+)_ASAP7_75t_([A-Z]+)$')
MACRO = re.compile(r'^fake(ram|regfile)_')

# Taps, fill and decap have no logic function and switch nothing, so they are left out of the
# share that is judged. Counting them would dilute it: the taps are all LVT.
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def read_components(path):
    text = open(path).read()
    section = re.search(r'^COMPONENTS (\d+) ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        raise ValueError(f'{path} has no COMPONENTS section')
    components = re.findall(r'^\s*-\s+(\S+)\s+(\S+)', section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f'{path} declares {section.group(1)} components, {len(components)} read')
    return components


def table(title, counts):
    total = sum(counts.values())
    print(f'check_vt_share: {title}, {total} instances', flush=True)
    for flavor in FLAVORS.values():
        share = 100.0 * counts[flavor] / total if total else 0.0
        print(f'check_vt_share:   {flavor:5s} {counts[flavor]:7d} {share:6.2f}%', flush=True)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    args = parser.parse_args()

    # Sort every standard cell by flavor
    components = read_components(args.def_file)
    print(f'check_vt_share: {len(components)} components in {args.def_file}', flush=True)
    logic = dict.fromkeys(FLAVORS.values(), 0)
    physical = dict.fromkeys(FLAVORS.values(), 0)
    macros = 0
    unknown = []
    for name, master in components:
        if MACRO.match(master):
            macros += 1
            continue
        match = CELL.match(master)
        if not match or match.group(2) not in FLAVORS:
            unknown.append(master)
            continue
        base, flavor = match.group(1), FLAVORS[match.group(2)]
        if PHYSICAL.match(base):
            physical[flavor] += 1
        else:
            logic[flavor] += 1
    print(f'check_vt_share: {macros} SRAM macros left out', flush=True)
    if unknown:
        print(f'check_vt_share: FAIL, {len(unknown)} cells of no known flavor {sorted(set(unknown))[:5]}', flush=True)
        return 1

    # Report each flavor, and judge SLVT over the logic cells
    total = table('logic cells (judged)', logic)
    everything = {flavor: logic[flavor] + physical[flavor] for flavor in logic}
    table('all standard cells with taps, fill and decap (for the record)', everything)
    if total == 0:
        print('check_vt_share: FAIL, no logic cells', flush=True)
        return 1
    share = 100.0 * logic['SLVT'] / total
    verdict = 'PASS' if share <= SLVT_LIMIT_PCT else 'FAIL'
    print(f'check_vt_share: {verdict}, SLVT {share:.2f}% of {total} logic cells, limit {SLVT_LIMIT_PCT:.0f}%',
          flush=True)
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f'check_vt_share: FAIL, could not read the layout: {error}', flush=True)
        sys.exit(2)
