# Routed connections between the parent's ports and the block's pins

import argparse
import collections
import re
import sys

import klayout.db as db

NET = 1
PIN = 2


def layer_order(tech_lef):
    text = open(tech_lef).read()
    return re.findall(r'^LAYER (\S+)\s*\n\s*TYPE (ROUTING|CUT) ;', text, re.M)


def main(def_path, tech_lef, block_lef):
    block_text = open(block_lef).read()
    pins = re.findall(r'^  PIN (\S+)\n(.*?)^  END \1$', block_text, re.M | re.S)
    expected = sorted(name for name, body in pins if not re.search(r'USE (POWER|GROUND)', body))
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [tech_lef, block_lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 1
    config.net_property_name = NET
    config.pin_property_name = PIN
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    top.flatten(True)
    indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}

    # Join each routing layer's pin shapes to its wires, and leave the block's obstructions out
    layers = layer_order(tech_lef)
    names = [name for name, kind in layers]
    first = min(names.index(name.split('.')[0]) for name in indexes if name.split('.')[0] in names)
    last = max(names.index(name.split('.')[0]) for name in indexes if name.split('.')[0] in names)
    layers = layers[first:last + 1]
    for name, kind in layers:
        if name not in indexes:
            indexes[name] = layout.insert_layer(db.LayerInfo(name))
        if f'{name}.PIN' in indexes:
            layout.copy_layer(indexes[f'{name}.PIN'], indexes[name])

    # Extract the nets by metal and cut alone
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    regions = {name: extractor.make_layer(indexes[name], name) for name, kind in layers}
    for position, (name, kind) in enumerate(layers):
        extractor.connect(regions[name])
        if position + 1 < len(layers):
            extractor.connect(regions[name], regions[layers[position + 1][0]])
    extractor.extract_netlist()

    # Find the extracted net under each port and each block pin
    terminals = collections.defaultdict(list)
    for name, kind in layers:
        if kind != 'ROUTING' or f'{name}.PIN' not in indexes:
            continue
        for shape in top.shapes(indexes[f'{name}.PIN']).each():
            signal = shape.property(PIN)
            if signal is None or not (shape.is_box() or shape.is_polygon()):
                continue
            role = 'port' if shape.property(NET) is not None else 'block pin'
            box = shape.bbox()
            net = extractor.probe_net(regions[name], box.center())
            terminals[signal].append((role, name, box, net.cluster_id if net else None))

    # Every signal net must join its port to its block pin, and nothing else
    failures = []
    owners = collections.defaultdict(set)
    for signal, found in sorted(terminals.items()):
        roles = collections.Counter(role for role, layer, box, cluster in found)
        clusters = {cluster for role, layer, box, cluster in found}
        for cluster in clusters:
            owners[cluster].add(signal)
        if roles['port'] == 0 or roles['block pin'] == 0:
            continue
        if len(clusters) != 1 or None in clusters:
            ends = ', '.join(f'{role} on {layer}' for role, layer, box, cluster in found)
            failures.append(f'{signal} is open: {ends} lie on {len(clusters)} separate pieces of metal')
    joined = [signal for signal, found in terminals.items()
              if {role for role, layer, box, cluster in found} == {'port', 'block pin'}]
    missing = [signal for signal in expected if signal not in joined]
    if missing:
        failures.append(f'{len(missing)} of the block\'s {len(expected)} signal pins have no port and pin shape'
                        f' in the parent, first {missing[0]}')
    for cluster, signals in owners.items():
        if len(signals) > 1:
            names = sorted(signals)
            listed = ', '.join(names[:4]) + (', ...' if len(names) > 4 else '')
            failures.append(f'short between {len(names)} nets: {listed}')
    circuit = extractor.netlist().circuit_by_name(top.name)
    floating = sum(1 for net in circuit.each_net() if net.cluster_id not in owners)
    if floating:
        failures.append(f'{floating} pieces of metal reach no port and no block pin')
    for message in failures[:20]:
        print(f'FAIL {message}')
    print(f'check_pin_routes: {len(joined)} nets with a port and a block pin, {len(failures)} faults')
    return 1 if failures else 0


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--block-lef', required=True)
    arguments = parser.parse_args()
    sys.exit(main(arguments.def_path, arguments.tech_lef, arguments.block_lef))
