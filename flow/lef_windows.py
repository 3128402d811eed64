# Pin windows in the abstract's obstructions

import argparse
import re
import sys

import klayout.db as db


def layer_rules(tech_lef, names):
    text = open(tech_lef).read()
    rules = {}
    for name in names:
        match = re.search(rf'^LAYER {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$', text, re.M | re.S)
        if not match:
            sys.exit(f'lef_windows: no layer {name} in {tech_lef}')
        body = match.group(1)
        pitch = re.search(r'^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;', body, re.M)
        spacing = re.search(r'^\s*SPACING\s+([\d.]+)\s*;', body, re.M)
        direction = re.search(r'^\s*DIRECTION\s+(\w+)\s*;', body, re.M)
        if not (pitch and spacing and direction):
            sys.exit(f'lef_windows: layer {name} in {tech_lef} lacks a pitch, spacing or direction')
        # A layer with x and y pitches takes the one across its own tracks
        across = pitch.group(2) if pitch.group(2) and direction.group(1) == 'HORIZONTAL' else pitch.group(1)
        rules[name] = (float(across), float(spacing.group(1)))
    return rules


def read_abstract(text):
    dbu = int(re.search(r'DATABASE MICRONS (\d+)', text).group(1))
    size = re.search(r'^\s*SIZE (\S+) BY (\S+) ;', text, re.M)
    width, height = (round(float(value) * dbu) for value in size.groups())
    pins = []
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1$', text, re.M | re.S):
        name, body = match.groups()
        if re.search(r'USE (POWER|GROUND)', body):
            continue
        if 'POLYGON' in body or 'VIA' in body:
            sys.exit(f'lef_windows: pin {name} has a shape other than a rectangle')
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                box = db.Box(*(round(float(value) * dbu) for value in words[1:5]))
                pins.append((name, layer, box))
    obstruction = re.search(r'^  OBS\n(.*?)^  END$', text, re.M | re.S)
    if not obstruction:
        sys.exit('lef_windows: the abstract has no obstructions')
    return dbu, db.Box(0, 0, width, height), pins, obstruction


def microns(value, dbu):
    return f'{value / dbu:.6f}'.rstrip('0').rstrip('.')


def main(lef_path, def_path, tech_lef, cell_lefs):
    text = open(lef_path).read()
    dbu, die, pins, obstruction = read_abstract(text)
    pin_layers = sorted({layer for name, layer, box in pins})
    rules = layer_rules(tech_lef, pin_layers)

    # Check that the DEF is the block that the abstract describes
    head = ''
    with open(def_path) as handle:
        for line in handle:
            head += line
            if line.startswith('DIEAREA'):
                break
    def_units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', head, re.M).group(1))
    corners = [int(value) * dbu // def_units for value in re.findall(r'-?\d+', line)]
    if db.Box(*corners) != die:
        sys.exit(f'lef_windows: the die of {def_path} is not the abstract\'s {die}')

    # Read the routed block with the cells' own pins and obstructions
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [tech_lef] + cell_lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 1
    config.dbu = 1.0 / dbu
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f'lef_windows: read {def_path}, {len(pins)} signal pin shapes on {", ".join(pin_layers)}')

    # Take every shape that the block has on each pin layer: wires, vias, pins, cells and blockages
    metal = {}
    for layer in pin_layers:
        metal[layer] = db.Region()
        for index in layout.layer_indexes():
            name = layout.get_info(index).name
            if name == layer or (name.startswith(layer + '.') and not name.endswith('.LABEL')):
                metal[layer] += db.Region(top.begin_shapes_rec(index))
        metal[layer].merge()

    # Open each pin's reach, one pitch and the spacing round the pin, on the pin's own layer alone. The
    # layers above and below run along the pin's edge of the die, so a via into the pin would leave the
    # parent's wire no way out of the block, and over many pins the block's own wires pass there.
    windows = {layer: db.Region() for layer in pin_layers}
    shown = {layer: db.Region() for layer in pin_layers}
    narrowed = {layer: 0 for layer in pin_layers}
    for name, layer, box in pins:
        pitch, spacing = rules[layer]
        margin = round((pitch + spacing) * dbu)
        reach = db.Region(box.enlarged(margin, margin) & die)
        pin = db.Region(box)
        nearby = metal[layer] & reach

        # Leave the pin's own wire open where it runs on along the pin's track. Another net could reach it
        # only across the pin or by a wrong-way jog, which the layer's rules forbid, and an obstruction
        # against the pin's end leaves a router no access point (DRT-0073). Every other shape in the reach
        # stays covered exactly, and the parent keeps its spacing to it as to the rest of the obstruction.
        if box.left == die.left or box.right == die.right:
            track = db.Region(db.Box(die.left, box.bottom, die.right, box.top))
        elif box.bottom == die.bottom or box.top == die.top:
            track = db.Region(db.Box(box.left, die.bottom, box.right, die.top))
        else:
            track = pin
        own = nearby.interacting(pin) & track
        others = nearby - pin - own
        window = (reach - others).interacting(pin)
        if not (pin - window).is_empty():
            sys.exit(f'lef_windows: pin {name} on {layer} is not clear of the block\'s other metal')
        if window.area() < reach.area():
            narrowed[layer] += 1
        windows[layer] += window
        shown[layer] += own
    for layer in pin_layers:
        windows[layer].merge()

    # Read the obstructions layer by layer
    sections = []
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ['LAYER']:
            sections.append((words[1], [line], db.Region()))
        elif words[:1] == ['RECT'] and sections:
            sections[-1][1].append(line)
            sections[-1][2].insert(db.Box(*(round(float(value) * dbu) for value in words[1:5])))
        else:
            sys.exit(f'lef_windows: unexpected obstruction line "{line.strip()}"')

    # Cut the windows from the obstructions, in as few rectangles as either direction gives
    out = []
    for layer, lines, region in sections:
        if layer not in windows:
            out.extend(lines)
            continue
        cover = region - windows[layer]
        pieces = min((cover.decompose_trapezoids_to_region(mode) for mode in
                      (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids)), key=lambda pieces: pieces.count())
        boxes = sorted(piece.bbox() for piece in pieces.each() if piece.is_box())
        if len(boxes) != pieces.count():
            sys.exit(f'lef_windows: the {layer} obstruction does not split into rectangles')

        # Check that the obstruction and the pins cover every other shape of the block
        pin_shapes = db.Region([box for name, pin_layer, box in pins if pin_layer == layer])
        bare = metal[layer] - cover - pin_shapes - shown[layer]
        if not bare.is_empty():
            sys.exit(f'lef_windows: the {layer} windows would show block metal at {bare.bbox()}')
        out.append(lines[0])
        for box in boxes:
            corners = (box.left, box.bottom, box.right, box.top)
            out.append('     RECT  ' + ' '.join(microns(value, dbu) for value in corners) + ' ;')
        count = sum(1 for pin in pins if pin[1] == layer)
        print(f'lef_windows: {layer}: {count} windows, {narrowed[layer]} of them narrowed by block metal,'
              f' {len(boxes)} obstruction rectangles')
    text = text[:obstruction.start(1)] + '\n'.join(out) + '\n' + text[obstruction.end(1):]
    with open(lef_path, 'w') as handle:
        handle.write(text)
    print(f'lef_windows: wrote {lef_path}')


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cell-lefs', nargs='+', required=True)
    arguments = parser.parse_args()
    main(arguments.lef, arguments.def_path, arguments.tech_lef, arguments.cell_lefs)
