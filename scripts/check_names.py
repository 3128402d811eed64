#!/usr/bin/env python3
# Instance and net names of the hand-off views

import argparse
import collections
import re
import sys

STATEMENT_WORDS = ('module', 'endmodule', 'wire', 'input', 'output', 'inout', 'assign', 'supply0', 'supply1')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', re.M)
DECLARATION = re.compile(r'^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', re.M)

failures = 0


def report(check, ok, detail):
    global failures
    if not ok:
        failures += 1
    print(f"check_names: {'PASS' if ok else 'FAIL'} {check}: {detail}", flush=True)


def plain(name):
    return name.strip()[1:].strip() if name.strip().startswith('\\') else name.strip()


def first(names, count=3):
    names = sorted(names)
    more = f', ... and {len(names) - count} more' if len(names) > count else ''
    return ', '.join(names[:count]) + more


def check_netlist(path):
    text = open(path).read()
    instances = [plain(match.group(2)) for match in INSTANCE.finditer(text)
                 if match.group(1) not in STATEMENT_WORDS]
    if not instances:
        report('netlist', False, f'no instances in {path}')
        return
    nets = set()
    for match in DECLARATION.finditer(text):
        high, low, names = match.groups()
        for name in names.split(','):
            nets.add(plain(name))
            if high is not None:
                step = 1 if int(high) >= int(low) else -1
                nets.update(f'{plain(name)}[{bit}]' for bit in range(int(low), int(high) + step, step))
    print(f'check_names: {path}: {len(instances)} instances, {len(nets)} nets', flush=True)

    # Names without a dollar sign, each used once
    dollars = [name for name in instances + sorted(nets) if '$' in name]
    report('netlist_dollar_name', not dollars, f'{len(dollars)} names with a $' + (f': {first(dollars)}' if dollars else ''))
    counts = collections.Counter(instances)
    shared = [name for name, count in counts.items() if count > 1]
    report('netlist_shared_name', not shared, f'{len(shared)} instance names used twice' + (f': {first(shared)}' if shared else ''))
    clashes = set(instances) & nets
    report('netlist_net_clash', not clashes, f'{len(clashes)} instances named like a net' + (f': {first(clashes)}' if clashes else ''))


def check_def(path):
    text = open(path).read()
    sections = {}
    for section in ('COMPONENTS', 'NETS'):
        match = re.search(rf'^{section} \d+ ;(.*?)^END {section}', text, re.M | re.S)
        if not match:
            report('def', False, f'no {section} section in {path}')
            return
        sections[section] = re.findall(r'^\s*-\s+(\S+)', match.group(1), re.M)
    components = sections['COMPONENTS']
    print(f'check_names: {path}: {len(components)} components, {len(sections["NETS"])} nets', flush=True)
    dollars = [name for name in components + sections['NETS'] if '$' in name]
    report('def_dollar_name', not dollars, f'{len(dollars)} names with a $' + (f': {first(dollars)}' if dollars else ''))
    counts = collections.Counter(components)
    shared = [name for name, count in counts.items() if count > 1]
    report('def_shared_name', not shared, f'{len(shared)} component names used twice' + (f': {first(shared)}' if shared else ''))


def check_text(path):
    lines = [number for number, line in enumerate(open(path), 1) if '$' in line]
    if not lines and not open(path).read(1):
        report('text', False, f'{path} is empty')
        return
    report('text_dollar_name', not lines, f'{path}: {len(lines)} lines with a $'
           + (f', first at line {lines[0]}' if lines else ''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--text', nargs='*', default=[], help='SPEF, SDC and reports that hold names')
    args = parser.parse_args()

    check_netlist(args.netlist)
    check_def(args.def_file)
    for path in args.text:
        check_text(path)

    if failures:
        print(f'check_names: FAIL, {failures} findings', flush=True)
        sys.exit(1)
    print('check_names: PASS', flush=True)


if __name__ == '__main__':
    main()
