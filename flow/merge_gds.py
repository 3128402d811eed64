# GDS merge

import argparse
import re
import subprocess
import sys

import klayout.db as db

SETTINGS = ['design_top', 'tech_lef', 'cell_lefs', 'macro_lefs', 'cell_gds', 'layer_tech', 'macro_masters']


def read_settings(path):
    script = f'source {path}\n' + ''.join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'merge_gds: cannot read {path}: {result.stderr.strip()}')
    return dict(line.split('\t', 1) for line in result.stdout.splitlines())


def main(def_path, gds_path, settings_path):
    settings = read_settings(settings_path)
    top_name = settings['design_top']

    # Read the DEF with the kit's layer map, taking every cell's layout from the kit's GDS
    technology = db.Technology()
    technology.load(settings['layer_tech'])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [settings['tech_lef']] + settings['cell_lefs'].split() + settings['macro_lefs'].split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = settings['cell_gds'].split()
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_path, options)
    print(f'merge_gds: read {def_path}, {layout.cells()} cells, unit {layout.dbu} um', flush=True)

    # Keep only the design's tree
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f'merge_gds: FAIL, no cell {top_name} in {def_path}')
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Every used cell needs a layout, but for the SRAM macros, which the kit ships without one
    empty = re.compile('|'.join(re.escape(name) for name in settings['macro_masters'].split()))
    missing = []
    used = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        used += 1
        if cell.is_empty() or cell.bbox().empty():
            if empty.fullmatch(cell.name):
                print(f'merge_gds: {cell.name} has no layout and stays a black box', flush=True)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f'merge_gds: FAIL, {len(missing)} cells have no layout: {", ".join(sorted(missing)[:10])}')

    # Write no time stamps, so that the same layout gives the same file
    writer = db.SaveLayoutOptions()
    writer.format = 'GDS2'
    writer.gds2_write_timestamps = False
    layout.write(gds_path, writer)
    print(f'merge_gds: wrote {gds_path}, {used} cells under {top_name}', flush=True)


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--settings', required=True)
    args = parser.parse_args()
    main(args.def_path, args.gds, args.settings)
