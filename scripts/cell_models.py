#!/usr/bin/env python3
# Cell models for gate-level simulation

import argparse
import pathlib
import re
import sys

# The kit ships its behavioral models for the RVT cells alone. The other flavors share the
# function, so each module is written again under the LVT and SLVT names.
FLAVORS = ('R', 'L', 'SL')
BLOCK = re.compile(r'^\s*(primitive|module)\s+(\w+)\b.*?^\s*end\1\b', re.M | re.S)

# Flip-flop outputs get 10 ps (the models' time unit is 1 ns). The clock tree has no delay in this
# simulation, so without it a flop could take the value that its neighbor took on the same edge.
FLOP = re.compile(r'^(DFF|SDF)')
FLOP_OUTPUT = re.compile(r'\bbuf \((QN?),')
FLOP_DELAY = '0.01'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--kit', required=True, help="the platform's folder of cell models")
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    # Read every kit file but the reduced flop stand-ins
    sources = sorted(path for path in pathlib.Path(args.kit).glob('*.v') if path.name != 'dff.v')
    if not sources:
        sys.exit(f'cell_models: no models in {args.kit}')
    primitives = {}
    modules = {}
    for path in sources:
        text = path.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.groups()
            text = match.group(0)
            if kind == 'module' and FLOP.match(name):
                text, count = FLOP_OUTPUT.subn(rf'buf #{FLOP_DELAY} (\1,', text)
                if count == 0:
                    sys.exit(f'cell_models: no output buffer in flop {name}')
            target = primitives if kind == 'primitive' else modules
            target.setdefault(name, text)
    print(f'cell_models: {len(modules)} cells and {len(primitives)} primitives from {len(sources)} files',
          flush=True)

    # Write the primitives once and each cell in every flavor
    written = 0
    with open(args.output, 'w') as out:
        out.write('`timescale 1ns/10ps\n\n')
        for text in primitives.values():
            out.write(text + '\n\n')
        for name, text in sorted(modules.items()):
            if not name.endswith('_ASAP7_75t_R'):
                sys.exit(f'cell_models: unexpected module {name}')
            for flavor in FLAVORS:
                out.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavor}', text) + '\n\n')
                written += 1
    print(f'cell_models: wrote {written} modules to {args.output}', flush=True)


if __name__ == '__main__':
    main()
