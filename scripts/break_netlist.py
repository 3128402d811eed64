#!/usr/bin/env python3
# Broken scan chain for the check tests

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--order', required=True, help="the chain check's list of flops")
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    # Pick the middle flop of the chain
    flops = [line.split('\t')[2].strip() for line in open(args.order).read().splitlines()[1:]
             if line.split('\t')[0] == str(args.chain)]
    if not flops:
        sys.exit(f'break_netlist: chain {args.chain} has no flops in {args.order}')
    target = flops[len(flops) // 2]

    # Tie its shift input back to its own output, as before stitching
    text = open(args.netlist).read()
    name = re.escape(target)
    statement = re.search(rf'(\s\\?{name}\s*\()(.*?)(\);)', text, re.S)
    if not statement:
        sys.exit(f'break_netlist: no instance {target}')
    body = statement.group(2)
    output = re.search(r'\.QN\(([^()]*)\)', body)
    if not output or not re.search(r'\.SI\([^()]*\)', body):
        sys.exit(f'break_netlist: {target} has no QN or SI connection')
    body = re.sub(r'\.SI\([^()]*\)', lambda match: f'.SI({output.group(1)})', body)
    text = text[:statement.start(2)] + body + text[statement.end(2):]
    open(args.output, 'w').write(text)
    print(f'break_netlist: chain {args.chain} cut at {target}, position {len(flops) // 2} of {len(flops)}')


if __name__ == '__main__':
    main()
