#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import subprocess
import sys

# Starting utilization may differ from the target only by the snapping of the core to whole
# rows and sites, which moves it by well under 0.5 points at this size.
UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.05

SETTINGS = [
    'core_utilization', 'core_aspect', 'macro_halo', 'scan_chain_count', 'signal_layer_bottom',
    'signal_layer_top', 'supply_pin_layer', 'tech_lef', 'cell_lefs', 'macro_lefs',
]
NON_SCAN_FLOPS = re.compile(r'^(DFFHQN|DFFLQN|DFFHQx|DFFLQx|DHLx|DLLx|DFFASRHQN)')

failures = 0


def report(check, ok, detail):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {check}: {detail}", flush=True)


def read_settings(path):
    script = f'if {{[catch {{source {path}}} message]}} {{ puts stderr $message; exit 1 }}\n' + ''.join(
        f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'cannot read {path}: {result.stderr.strip()}')
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split('\t', 1)
        settings[name] = value
    return settings


def read_lef(path, masters):
    text = open(path).read()
    for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
        klass = re.search(r'CLASS (\S+)', body)
        signal_x = []
        for pin in re.finditer(r'PIN (\S+)(.*?)END \1', body, re.S):
            if 'USE POWER' in pin.group(2) or 'USE GROUND' in pin.group(2):
                continue
            for rect in re.finditer(r'RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)', pin.group(2)):
                signal_x.append(float(rect.group(1)))
        masters[name] = {
            'width': float(size.group(1)),
            'height': float(size.group(2)),
            'block': klass is not None and klass.group(1) == 'BLOCK',
            'pins_left': bool(signal_x) and max(signal_x) < 0.1,
        }


def read_layers(path):
    text = open(path).read()
    return [name for name, kind in re.findall(r'^LAYER (\S+)\s+TYPE (\S+)', text, re.M) if kind == 'ROUTING']


def read_def(path):
    text = open(path).read()
    design = {'rows': [], 'components': {}, 'pins': {}, 'blockages': []}
    design['dbu'] = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    design['die'] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design['rows'].append((int(x), int(y), int(count_x), int(step_x)))
    for rect in re.finditer(r'- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
        design['blockages'].append(tuple(int(value) for value in rect.groups()))
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', rest)
        component = {'master': master, 'status': None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                             orient=place.group(4))
        design['components'][name.replace('\\', '')] = component
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        use = re.search(r'\+ USE (\S+)', rest)
        shapes = []
        for port in rest.split('+ PORT')[1:]:
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', port)
            if not place or place.group(3) != 'N':
                raise ValueError(f'pin {name} has no place in orientation N')
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                shapes.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        design['pins'][name.replace('\\', '')] = {'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes}
    return design


def core_box(design):
    boxes = [(x, y, x + count * step, y) for x, y, count, step in design['rows']]
    row_height = min(b[1] for b in boxes[1:] if b[1] > boxes[0][1]) - boxes[0][1] if len(boxes) > 1 else 0
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[1] for b in boxes) + row_height)


def outline(component, master, dbu):
    width = round(master['width'] * dbu)
    height = round(master['height'] * dbu)
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def facing(component, master):
    # Pins on the left edge of the LEF face west unmirrored, east once mirrored in x
    if not master['pins_left']:
        return 'unknown'
    return {'N': 'west', 'FS': 'west', 'FN': 'east', 'S': 'east'}.get(component['orient'], 'unknown')


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(masters, components, dbu):
    cells = 0.0
    macros = 0.0
    for component in components.values():
        master = masters.get(component['master'])
        if master is None:
            raise KeyError(f"no LEF for {component['master']}")
        if component['master'].startswith('TAPCELL'):
            continue
        size = master['width'] * master['height']
        if master['block']:
            macros += size
        else:
            cells += size
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--settings', required=True)
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--placed', required=True)
    parser.add_argument('--legal', action='store_true', help='the placed design is legalized')
    args = parser.parse_args()

    # Read the settings, libraries and layouts
    settings = read_settings(args.settings)
    masters = {}
    for path in settings['cell_lefs'].split() + settings['macro_lefs'].split():
        read_lef(path, masters)
    layers = read_layers(settings['tech_lef'])
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    dbu = placed['dbu']
    print(f'check_floorplan: {len(placed["components"])} components, {len(placed["pins"])} pins', flush=True)

    # Flow settings against the targets
    report('setting_utilization', float(settings['core_utilization']) == 54.0,
           f"core_utilization {settings['core_utilization']}")
    report('setting_aspect', float(settings['core_aspect']) == 1.3, f"core_aspect {settings['core_aspect']}")
    report('setting_halo', float(settings['macro_halo']) > 0, f"macro_halo {settings['macro_halo']} um")
    report('setting_scan_chains', int(settings['scan_chain_count']) == 8,
           f"scan_chain_count {settings['scan_chain_count']}")
    top = settings['signal_layer_top']
    bottom = settings['signal_layer_bottom']
    report('setting_signal_layers', top in layers and bottom in layers and layers.index(bottom) <= layers.index(top)
           and layers.index(top) <= layers.index('M7'), f'signals on {bottom} to {top}')
    report('setting_supply_pins', settings['supply_pin_layer'] == 'M9', f"supply pins on {settings['supply_pin_layer']}")

    # Starting utilization and shape of the core
    core = core_box(floorplan)
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    cells, macros = area(masters, floorplan['components'], floorplan['dbu'])
    utilization = 100.0 * (cells + macros) / (core_width * core_height)
    report('starting_utilization', abs(utilization - 54.0) <= UTILIZATION_TOLERANCE,
           f'{utilization:.2f}% of a {core_width:.2f} x {core_height:.2f} um core '
           f'({cells:.0f} um2 of cells, {macros:.0f} um2 of macros)')
    aspect = core_width / core_height
    report('core_aspect', abs(aspect - 1.3) <= ASPECT_TOLERANCE, f'{aspect:.3f}:1')
    report('same_outline', placed['die'] == floorplan['die'] and core_box(placed) == core, 'placed die and core')
    cells, macros = area(masters, placed['components'], dbu)
    print(f'check_floorplan: placed utilization {100.0 * (cells + macros) / (core_width * core_height):.2f}%'
          ' with scan flops and repair buffers', flush=True)

    # Macros: placed on the grid inside the core, apart, turned to the channel
    die = placed['die']
    site_width = min(step for x, y, count, step in placed['rows'])
    row_height = round(0.27 * dbu)
    halo = round(float(settings['macro_halo']) * dbu)
    boxes = {}
    for name, component in sorted(placed['components'].items()):
        master = masters[component['master']]
        if not master['block']:
            continue
        if component['status'] not in ('FIXED', 'FIRM', 'PLACED', 'COVER'):
            report('macro_placed', False, f'{name} is not placed')
            continue
        box = outline(component, master, dbu)
        boxes[name] = box
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report('macro_inside_core', inside, f'{name} at {box[0] / dbu:.3f} {box[1] / dbu:.3f}')
        on_grid = (box[0] - core[0]) % site_width == 0 and (box[1] - core[1]) % row_height == 0
        report('macro_on_grid', on_grid, name)
        wanted = 'west' if name.startswith('u_grad_bank') else 'east'
        report('macro_pins_face_channel', facing(component, master) == wanted,
               f"{name} {component['orient']} faces {facing(component, master)}, wanted {wanted}")
    report('macro_count', len(boxes) == 9, f'{len(boxes)} macros')
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                report('macro_overlap', False, f'{first} overlaps {second}')

    # Columns: activation tiles at the west edge, error tiles east of the channel, banks at the east edge
    def column(prefix):
        return [box for name, box in boxes.items() if name.startswith(prefix)]
    act = column('u_act_tile')
    err = column('u_err_tile')
    rf = column('u_quant_rf')
    banks = column('u_grad_bank')
    if len(act) == 2 and len(err) == 2 and len(rf) == 1 and len(banks) == 4:
        report('act_column_west', all(box[0] == core[0] for box in act), 'activation tiles against the west edge')
        report('err_column_east_of_channel', min(b[0] for b in err) > max(b[2] for b in act),
               'error tiles east of the activation tiles')
        report('quant_rf_in_channel', rf[0][0] >= max(b[2] for b in act) and rf[0][2] <= min(b[0] for b in err),
               'register file between the tile columns')
        bank_columns = sorted({box[0] for box in banks})
        report('banks_two_columns', len(bank_columns) == 2
               and all(sum(1 for box in banks if box[0] == x) == 2 for x in bank_columns)
               and core[2] - max(box[2] for box in banks) < site_width,
               'gradient banks in two columns of two at the east edge')
    else:
        report('macro_groups', False, f'{len(act)} act, {len(err)} err, {len(rf)} quant, {len(banks)} bank macros')

    # Halos: a placement blockage over each macro's keep-out, no row in it, and once legalized no cell
    slack = 1
    for name, box in boxes.items():
        keep_out = (box[0] - halo + slack, box[1] - halo + slack, box[2] + halo - slack, box[3] + halo - slack)
        clipped = (max(keep_out[0], die[0]), max(keep_out[1], die[1]), min(keep_out[2], die[2]), min(keep_out[3], die[3]))
        blocked = any(b[0] <= clipped[0] and b[1] <= clipped[1] and b[2] >= clipped[2] and b[3] >= clipped[3]
                      for b in placed['blockages'])
        rows = [row for row in placed['rows']
                if overlaps(keep_out, (row[0], row[1], row[0] + row[2] * row[3], row[1] + row_height))]
        cells_in = []
        if args.legal:
            cells_in = [cell for cell, component in placed['components'].items()
                        if not masters[component['master']]['block'] and component['status']
                        and overlaps(keep_out, outline(component, masters[component['master']], dbu))]
        report('macro_keep_out', blocked and not rows and not cells_in,
               f'{name}: {"blocked" if blocked else "no blockage"}, {len(rows)} rows'
               f'{f" and {len(cells_in)} cells" if args.legal else ""} within {halo / dbu:.2f} um')

    # Pins by edge
    middle = (die[1] + die[3]) / 2
    act_east = max(box[2] for box in act) if act else die[0]

    def edge(shape):
        layer, x1, y1, x2, y2 = shape
        if x1 <= die[0]:
            return 'west'
        if x2 >= die[2]:
            return 'east'
        if y1 <= die[1]:
            return 'south'
        if y2 >= die[3]:
            return 'north'
        return 'inside'

    def wanted_side(name, shape):
        side = edge(shape)
        x = (shape[1] + shape[3]) / 2
        y = (shape[2] + shape[4]) / 2
        if name.startswith('act_'):
            return side == 'west' and y >= middle
        if name.startswith('err_'):
            return side == 'west' and y <= middle
        if name.startswith('grad_'):
            return side == 'east'
        if name in ('core_clk', 'core_rst_n'):
            return side == 'south' and x <= act_east
        if name.startswith('apb_'):
            return side == 'south'
        if name.startswith('scan_') or name == 'test_mode':
            return side == 'north'
        return False

    wrong = []
    high = []
    for name, pin in sorted(placed['pins'].items()):
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if not pin['shapes'] or not all(wanted_side(name, shape) for shape in pin['shapes']):
            wrong.append(name)
        if any(shape[0] not in layers or layers.index(shape[0]) > layers.index('M7') for shape in pin['shapes']):
            high.append(name)
    signals = sum(1 for pin in placed['pins'].values() if pin['use'] not in ('POWER', 'GROUND'))
    report('pin_sides', signals > 0 and not wrong, f'{signals} signal pins, {len(wrong)} on a wrong side {wrong[:5]}')
    report('signal_pin_layers', not high, f'{len(high)} signal pins above M7 {high[:5]}')

    # Supply pins on M9
    supplies = {name: pin for name, pin in placed['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    report('supply_pins', {'VDD', 'VSS'} <= set(supplies)
           and all(pin['shapes'] and {shape[0] for shape in pin['shapes']} == {'M9'} for pin in supplies.values()),
           ', '.join(f"{name} on {sorted({shape[0] for shape in pin['shapes']})}" for name, pin in sorted(supplies.items())))

    # Scan: every flop is a scan flop
    scan_flops = sum(1 for component in placed['components'].values() if component['master'].startswith('SDF'))
    plain = [name for name, component in placed['components'].items() if NON_SCAN_FLOPS.match(component['master'])]
    report('scan_flops', scan_flops > 0 and not plain, f'{scan_flops} scan flops, {len(plain)} others {plain[:5]}')

    print(f'check_floorplan: {"FAIL" if failures else "PASS"}, {failures} failed', flush=True)
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (AttributeError, KeyError, ValueError, IndexError, OSError) as error:
        print(f'check_floorplan: FAIL, could not read the inputs: {error!r}', flush=True)
        sys.exit(2)
