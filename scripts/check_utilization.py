#!/usr/bin/env python3
# Utilization and aspect check

import argparse
import pathlib
import re
import subprocess
import sys

import check_floorplan

# Findings of the floorplan check that this check takes over
FINDINGS = ('starting_utilization', 'core_aspect', 'same_outline')
NOT_COUNTED = re.compile(r'^(FILLER|DECAP)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--settings', required=True)
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--final', required=True)
    args = parser.parse_args()

    # Run the floorplan check on the floorplan and the final layout, and keep its shape findings
    script = pathlib.Path(__file__).with_name('check_floorplan.py')
    print(f'check_utilization: floorplan check on {args.floorplan} and {args.final}', flush=True)
    result = subprocess.run([sys.executable, str(script), '--settings', args.settings,
                             '--floorplan', args.floorplan, '--placed', args.final],
                            capture_output=True, text=True, timeout=600)
    failures = 0
    for finding in FINDINGS:
        lines = [line for line in result.stdout.splitlines() if re.match(rf'(PASS|FAIL) {finding}:', line)]
        if len(lines) != 1:
            print(f'check_utilization: FAIL {finding}: not reported by the floorplan check', flush=True)
            failures += 1
            continue
        print(f'check_utilization: {lines[0]}', flush=True)
        failures += lines[0].startswith('FAIL')
    if result.returncode not in (0, 1):
        print(f'check_utilization: FAIL, the floorplan check stopped: {result.stdout.strip().splitlines()[-1:]}'
              f' {result.stderr.strip()[-300:]}', flush=True)
        failures += 1

    # Final utilization, for the record: cells, taps and macros over the core
    settings = check_floorplan.read_settings(args.settings)
    masters = {}
    for path in settings['cell_lefs'].split() + settings['macro_lefs'].split():
        check_floorplan.read_lef(path, masters)
    final = check_floorplan.read_def(args.final)
    dbu = final['dbu']
    core = check_floorplan.core_box(final)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cells = taps = macros = 0.0
    for component in final['components'].values():
        master = masters[component['master']]
        area = master['width'] * master['height']
        if master['block']:
            macros += area
        elif component['master'].startswith('TAPCELL'):
            taps += area
        elif not NOT_COUNTED.match(component['master']):
            cells += area
    utilization = 100.0 * (cells + taps + macros) / core_area
    print(f'check_utilization: final utilization {utilization:.2f}% of {core_area:.0f} um2 '
          f'({cells:.0f} um2 of cells, {taps:.0f} of taps, {macros:.0f} of macros; fill and decap left out)',
          flush=True)

    print(f'check_utilization: {"FAIL" if failures else "PASS"}, {failures} failed', flush=True)
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (AttributeError, KeyError, ValueError, IndexError, OSError, subprocess.TimeoutExpired) as error:
        print(f'check_utilization: FAIL, could not read the inputs: {error!r}', flush=True)
        sys.exit(2)
