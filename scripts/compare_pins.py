#!/usr/bin/env python3
"""Pins of two abstracts"""
import argparse
import re
import sys


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'compare_pins: FAIL, cannot read {path}: {error.strerror}')
    match = re.search(r'^MACRO (\S+)\n(.*?)^END \1', text, re.M | re.S)
    if not match:
        sys.exit(f'compare_pins: FAIL, no MACRO in {path}')
    macro = match.group(2)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', macro, re.M)
    if not size:
        sys.exit(f'compare_pins: FAIL, no SIZE in {path}')
    pins = {}
    for pin in re.finditer(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', macro, re.M | re.S):
        body = pin.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith('LAYER '):
                layer = line.split()[1]
            elif line.startswith('RECT'):
                numbers = re.findall(r'-?[\d.]+', line)
                if len(numbers) != 4 or layer is None:
                    sys.exit(f'compare_pins: FAIL, unparsed line in pin {pin.group(1)} of {path}: {line}')
                shapes.append((layer, tuple(round(float(number), 4) for number in numbers)))
        direction = re.search(r'DIRECTION (\S+) ;', body)
        use = re.search(r'USE (\S+) ;', body)
        if not shapes:
            sys.exit(f'compare_pins: FAIL, pin {pin.group(1)} of {path} has no shape')
        pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None,
                              sorted(shapes))
    if not pins:
        sys.exit(f'compare_pins: FAIL, no pin in {path}')
    return size.groups(), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True)
    parser.add_argument('--lef', required=True)
    args = parser.parse_args()

    # Read both abstracts
    reference_size, reference = read_pins(args.reference)
    size, pins = read_pins(args.lef)
    print(f'compare_pins: {len(reference)} pins in {args.reference}, {len(pins)} in {args.lef}', flush=True)

    # Compare the outline and every pin
    failures = []
    if size != reference_size:
        failures.append(f'outline {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}')
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            failures.append(f'{name} missing')
        elif name not in reference:
            failures.append(f'{name} added')
        elif pins[name] != reference[name]:
            failures.append(f'{name} differs: {pins[name]} against {reference[name]}')
    for failure in failures[:20]:
        print(f'compare_pins: {failure}')
    if failures:
        print(f'compare_pins: FAIL, {len(failures)} differences')
        return 1
    print(f'compare_pins: PASS, outline and {len(pins)} pins equal in direction, use, layer and shape')
    return 0


if __name__ == '__main__':
    sys.exit(main())
