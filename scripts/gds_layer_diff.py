#!/usr/bin/env python3
"""GDS layers whose shapes differ between two layouts of one block"""

import argparse
import sys
from collections import Counter, defaultdict

import klayout.db as db

# ASAP7 layer numbers of the flow's GDS
LAYER_NAMES = {(18, 0): 'V0', (19, 0): 'M1', (21, 0): 'V1', (20, 0): 'M2', (25, 0): 'V2', (30, 0): 'M3', (35, 0): 'V3',
               (40, 0): 'M4', (45, 0): 'V4', (50, 0): 'M5', (55, 0): 'V5', (60, 0): 'M6', (65, 0): 'V6', (70, 0): 'M7'}


def layer_name(layout, index):
    info = layout.get_info(index)
    return LAYER_NAMES.get((info.layer, info.datatype), f'{info.layer}/{info.datatype}')


# Wiring: the top cell's own shapes and its via cells, as boxes and polygons per layer. Cells: every other
# instance by cell name and placement, and each cell's contents.
def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    wiring = defaultdict(Counter)
    for index in layout.layer_indexes():
        name = layer_name(layout, index)
        for shape in top.shapes(index).each():
            wiring[name][str(shape.polygon if not shape.is_text() else shape.text)] += 1

    via_shapes = {}
    cells = Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith('VIA_'):
            if cell.cell_index() not in via_shapes:
                via_shapes[cell.cell_index()] = [
                    (layer_name(layout, index), shape.polygon)
                    for index in layout.layer_indexes() for shape in cell.shapes(index).each() if not shape.is_text()]
            transform = instance.trans
            for name, polygon in via_shapes[cell.cell_index()]:
                wiring[name][str(polygon.transformed(transform))] += 1
        else:
            cells[(cell.name, str(instance.cplx_trans))] += 1

    contents = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith('VIA_'):
            continue
        shapes = Counter()
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                shapes[(layer_name(layout, index), str(shape))] += 1
        contents[cell.name] = shapes
    return wiring, cells, contents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    print(f'gds_layer_diff: reading {args.before}')
    wiring_before, cells_before, contents_before = read(args.before)
    print(f'gds_layer_diff: reading {args.after}')
    wiring_after, cells_after, contents_after = read(args.after)

    changed_layers = []
    with open(args.report, 'w') as report:
        report.write('layer\tshapes_before\tshapes_after\tremoved\tadded\n')
        for name in sorted(set(wiring_before) | set(wiring_after)):
            before = wiring_before.get(name, Counter())
            after = wiring_after.get(name, Counter())
            removed = sum((before - after).values())
            added = sum((after - before).values())
            report.write(f'{name}\t{sum(before.values())}\t{sum(after.values())}\t{removed}\t{added}\n')
            if removed or added:
                changed_layers.append(name)
            print(f'gds_layer_diff: {name}: {sum(before.values())} shapes before, {sum(after.values())} after, '
                  f'{removed} removed, {added} added')
        moved = sum((cells_before - cells_after).values()) + sum((cells_after - cells_before).values())
        redrawn = sorted(name for name in set(contents_before) | set(contents_after)
                         if contents_before.get(name) != contents_after.get(name))
        report.write(f'cell placements\t{sum(cells_before.values())}\t{sum(cells_after.values())}\t'
                     f'{sum((cells_before - cells_after).values())}\t{sum((cells_after - cells_before).values())}\n')
        report.write(f'cell contents\t{len(contents_before)}\t{len(contents_after)}\t{len(redrawn)}\t{len(redrawn)}\n')
    print(f'gds_layer_diff: cell placements differing: {moved}; cells drawn differently: {len(redrawn)}')
    print(f'gds_layer_diff: layers whose wiring differs: {" ".join(changed_layers) if changed_layers else "none"}')


if __name__ == '__main__':
    sys.exit(main())
