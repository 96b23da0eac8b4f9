#!/usr/bin/env python3
"""Picture of the area that the ECO changed"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


# cell sizes from the LEF files, in um
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    name = match.group(1)
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--changes', required=True)
    parser.add_argument('--lefs', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--margin', type=float, default=6.0)
    arguments = parser.parse_args()

    # read the changes
    added = set()
    rerouted = set()
    with open(arguments.changes) as handle:
        next(handle)
        for line in handle:
            change, name = line.rstrip('\n').split('\t')[:2]
            name = name.replace('\\', '')
            if change == 'added':
                added.add(name)
            elif change == 'rerouted':
                rerouted.add(name)

    sizes = read_sizes(arguments.lefs)
    components = {}
    wires = []
    units = 1000.0
    section = None
    net = None
    with open(arguments.def_file) as handle:
        for line in handle:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = float(match.group(1))
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('NETS'):
                section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match and not match.group(2).startswith(('FILLER', 'TAPCELL')):
                    components[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / units,
                                                                   int(match.group(4)) / units)
            elif section == 'nets':
                match = re.match(r'\s*-\s+(\S+)', line)
                if match:
                    net = match.group(1).replace('\\', '')
                if net in rerouted:
                    for layer, points in re.findall(r'(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)', line):
                        coordinates = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', points)
                        previous = None
                        for x_text, y_text in coordinates:
                            x = previous[0] if x_text == '*' else int(x_text) / units
                            y = previous[1] if y_text == '*' else int(y_text) / units
                            if previous is not None:
                                wires.append((layer, previous, (x, y)))
                            previous = (x, y)

    # the box around the added cells
    placed = [components[name] for name in added if name in components]
    if not placed:
        raise SystemExit('picture: no added cell found in the DEF')
    x0 = min(x for _, x, _ in placed) - arguments.margin
    y0 = min(y for _, _, y in placed) - arguments.margin
    x1 = max(x + sizes.get(master, (0, 0))[0] for master, x, _ in placed) + arguments.margin
    y1 = max(y + sizes.get(master, (0, 0))[1] for master, _, y in placed) + arguments.margin

    # draw into a layout of its own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco_area')
    released_layer = layout.layer(1, 0)
    added_layer = layout.layer(2, 0)
    wire_layers = {f'M{level}': layout.layer(10 + level, 0) for level in range(1, 8)}
    for name, (master, x, y) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(added_layer if name in added else released_layer).insert(box)
    for layer, start, end in wires:
        if layer in wire_layers:
            top.shapes(wire_layers[layer]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.03))

    # render
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, False)
    view.max_hier()
    styles = {released_layer: ('#808080', '#d0d0d0', 'released cells'), added_layer: ('#c00000', '#ff4040', 'added cells')}
    colors = ['#1f3fbf', '#1f9fbf', '#1fbf5f', '#8fbf1f', '#bf8f1f', '#bf1f8f', '#5f1fbf']
    for level in range(1, 8):
        styles[wire_layers[f'M{level}']] = (colors[level - 1], colors[level - 1], f'M{level} routed again')
    view.clear_layers()
    for layer_index, (frame, fill, name) in styles.items():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f'{info.layer}/{info.datatype}@1'
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0 if layer_index == added_layer else 1
        properties.width = 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 1200
    height = int(width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.out, width, height)
    print(f'picture: {arguments.out}, {x1 - x0:.1f} x {y1 - y0:.1f} um from ({x0:.1f}, {y0:.1f}), '
          f'{len(placed)} added cells, {len(wires)} wire segments routed again')


if __name__ == '__main__':
    main()
