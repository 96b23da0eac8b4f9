#!/usr/bin/env python3
"""Wiring edits of the metal-only change on DEF text"""

import argparse
import csv
import re
import sys
from collections import defaultdict

HALF_WIDTH = {'M1': 9, 'M2': 9, 'M3': 9, 'M4': 12, 'M5': 16, 'M6': 16, 'M7': 16}
LAYER_INDEX = {f'M{i}': i for i in range(1, 8)}


def split_nets(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS')
    head_end = text.index('\n', start + 1)
    body = text[head_end:end]
    parts = body.split('\n    - ')
    entries = {}
    order = []
    for part in parts[1:]:
        name = part.split()[0]
        entries[name] = part
        order.append(name)
    return text[:head_end], parts[0], order, entries, text[end:]


def join_nets(head, lead, order, entries, tail):
    return head + lead + ''.join('\n    - ' + entries[name] for name in order) + tail


def plain(name):
    return name.replace('\\', '')


# route elements of a net entry: (kind, layer, geometry, line index)
def elements(entry):
    lines = entry.split('\n')
    found = []
    for index, line in enumerate(lines):
        match = re.match(r'\s*(?:\+ ROUTED|NEW) (M\d)\s+(.*)$', line)
        if not match:
            if re.search(r'\b(ROUTED|NEW|RECT|VIRTUAL)\b', line) and index:
                sys.exit(f'wires: unread routing line: {line.strip()}')
            continue
        layer, rest = match.groups()
        rest = re.sub(r'\s*;\s*$', '', rest)
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)', rest)
        via = re.search(r'\)\s+(\S+)\s*$', rest)
        patch = re.search(r'\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*$', rest)
        if patch:
            x, y = int(points[0][0]), int(points[0][1])
            left, bottom, right, top = (int(value) for value in patch.groups())
            found.append(('patch', (layer,), (x + left, y + bottom, x + right, y + top), index))
        elif len(points) == 1 and via:
            x, y = int(points[0][0]), int(points[0][1])
            name = via.group(1)
            digits = re.search(r'(\d)(\d)$', name)
            if not digits:
                sys.exit(f'wires: unknown via {name}')
            found.append(('via', (f'M{digits.group(1)}', f'M{digits.group(2)}'), (x, y), index))
        elif len(points) == 2 and not via:
            x1, y1 = int(points[0][0]), int(points[0][1])
            x2 = x1 if points[1][0] == '*' else int(points[1][0])
            y2 = y1 if points[1][1] == '*' else int(points[1][1])
            half = HALF_WIDTH[layer]
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            found.append(('segment', (layer,), box, index))
        else:
            sys.exit(f'wires: unread routing line: {line.strip()}')
    return lines, found


def touches(box, point, margin=0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# the element lies on the pin shape (layer M1, M2 or the cut V1)
def on_shape(element, shape):
    kind, layers, geometry, _ = element
    layer, box = shape
    if layer == 'V1':
        return kind == 'via' and layers == ('M1', 'M2') and touches(box, geometry)
    if layer not in layers:
        return False
    return touches(box, geometry) if kind == 'via' else overlap(box, geometry)


# Prune the twigs that lead to no kept pin, on M1 to M3 and the vias up to M4; metal on M4 and above stays
def cut_net(entry, kept_pins, lost_pins):
    lines, found = elements(entry)
    count = len(found)
    neighbours = defaultdict(set)
    for first in range(count):
        kind_a, layers_a, geometry_a, _ = found[first]
        for second in range(first + 1, count):
            kind_b, layers_b, geometry_b, _ = found[second]
            if not set(layers_a) & set(layers_b):
                continue
            if kind_a != 'via' and kind_b != 'via':
                joined = overlap(geometry_a, geometry_b)
            elif kind_a == 'via' and kind_b == 'via':
                joined = geometry_a == geometry_b
            elif kind_a == 'via':
                joined = touches(geometry_b, geometry_a)
            else:
                joined = touches(geometry_a, geometry_b)
            if joined:
                neighbours[first].add(second)
                neighbours[second].add(first)

    on_kept = [set(index for index in range(count) for shape in shapes if on_shape(found[index], shape))
               for shapes in kept_pins.values()]
    protected = set().union(*on_kept) if on_kept else set()

    def removable(index):
        kind, layers, _, _ = found[index]
        if kind == 'via':
            return LAYER_INDEX[layers[1]] <= 4
        return LAYER_INDEX[layers[0]] <= 3

    # An element is a dead end where its neighbours also join each other, so that taking it out splits
    # nothing. A patch goes only with the last of its neighbours.
    def dead_end(index):
        others = neighbours[index] - removed
        if found[index][0] == 'patch':
            return not others
        return all(second in neighbours[first] for first in others for second in others if first != second)

    removed = set()
    changed = True
    while changed:
        changed = False
        for index in range(count):
            if index in removed or index in protected or not removable(index):
                continue
            if dead_end(index):
                removed.add(index)
                changed = True

    # nothing left may touch a pin that the net lost, and the kept pins must stay joined
    for pin, shapes in lost_pins.items():
        for index in range(count):
            if index not in removed and any(on_shape(found[index], shape) for shape in shapes):
                return None, f'wiring left on the lost pin {pin}'
    parent = list(range(count + len(on_kept)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, others in neighbours.items():
        for second in others:
            if first not in removed and second not in removed:
                parent[find(first)] = find(second)
    unreached = 0
    for offset, members in enumerate(on_kept):
        if not members:
            unreached += 1
        for index in members:
            parent[find(index)] = find(count + offset)
    roots = {find(count + offset) for offset in range(len(on_kept))}
    if len(roots) > 1 or unreached:
        return None, f'{len(roots)} groups, {unreached} kept pins without wiring'

    lines_removed = {found[index][3] for index in removed}
    kept_lines = [line for index, line in enumerate(lines) if index not in lines_removed]
    if lines[-1].rstrip().endswith(';') and not kept_lines[-1].rstrip().endswith(';'):
        kept_lines[-1] = kept_lines[-1].rstrip() + ' ;'
    if not any(re.match(r'\s*\+ ROUTED', line) for line in kept_lines):
        for index, line in enumerate(kept_lines):
            if re.match(r'\s*NEW M\d', line):
                kept_lines[index] = line.replace('NEW', '+ ROUTED', 1)
                break
    dangling = sum(1 for index in range(count) if index not in removed and len(neighbours[index] - removed) <= 1
                   and index not in protected)
    return '\n'.join(kept_lines), f'{len(removed)} elements removed, {dangling} dangling ends left on M4 and above'


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='command', required=True)
    cut = sub.add_parser('cut')
    cut.add_argument('--def', dest='def_in', required=True)
    cut.add_argument('--pins', required=True)
    cut.add_argument('--out', required=True)
    cut.add_argument('--report', required=True)
    cut.add_argument('--route', required=True, help='nets routed again, read and written back with the nets whose cut failed')
    splice = sub.add_parser('splice')
    splice.add_argument('--def', dest='def_in', required=True)
    splice.add_argument('--routed', required=True)
    splice.add_argument('--nets', required=True)
    splice.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.def_in) as handle:
        text = handle.read()
    head, lead, order, entries, tail = split_nets(text)
    by_plain = {plain(name): name for name in order}

    if args.command == 'cut':
        pins = defaultdict(lambda: (defaultdict(list), defaultdict(list)))
        with open(args.pins) as handle:
            for row in csv.DictReader(handle, delimiter='\t'):
                box = tuple(int(row[key]) for key in ('xmin', 'ymin', 'xmax', 'ymax'))
                side = pins[row['net']][0 if row['state'] == 'kept' else 1]
                side[(row['instance'], row['pin'])].append((row['layer'], box))
        with open(args.route) as handle:
            route = [line.strip() for line in handle if line.strip()]
        with open(args.report, 'w') as report:
            report.write('net\tresult\n')
            for net, (kept_pins, lost_pins) in sorted(pins.items()):
                name = by_plain.get(net)
                if name is None:
                    sys.exit(f'wires: no net {net} in {args.def_in}')
                entry, note = cut_net(entries[name], kept_pins, lost_pins)
                if entry is None:
                    # a twig that runs through kept pins cannot be pruned: route the whole net again on M1 to M4
                    lines, found = elements(entries[name])
                    high = [element for element in found if max(LAYER_INDEX[layer] for layer in element[1]) > 4]
                    if high:
                        sys.exit(f'wires: {net} cannot be cut ({note}) and has wiring above M4')
                    entry = '\n'.join(line for index, line in enumerate(lines)
                                      if index not in {element[3] for element in found}).rstrip()
                    if not entry.endswith(';'):
                        entry += ' ;'
                    note = f'routed again: {note}'
                    route.append(net)
                print(f'wires: cut {net}: {note}')
                report.write(f'{net}\t{note}\n')
                entries[name] = entry
        with open(args.route, 'w') as handle:
            handle.write('\n'.join(sorted(set(route))) + '\n')
    else:
        with open(args.routed) as handle:
            routed_text = handle.read()
        _, _, _, routed, _ = split_nets(routed_text)
        routed_by_plain = {plain(name): entry for name, entry in routed.items()}
        with open(args.nets) as handle:
            nets = [line.strip() for line in handle if line.strip()]
        for net in nets:
            if net not in by_plain or net not in routed_by_plain:
                sys.exit(f'wires: net {net} missing from one of the DEFs')
            new_entry = routed_by_plain[net]
            if '+ ROUTED' not in new_entry:
                sys.exit(f'wires: net {net} has no routing in {args.routed}')
            old_entry = entries[by_plain[net]]
            old_pins = re.findall(r'\( (\S+) (\S+) \)', old_entry.split('+')[0])
            new_pins = re.findall(r'\( (\S+) (\S+) \)', new_entry.split('+')[0])
            if sorted(old_pins) != sorted(new_pins):
                sys.exit(f'wires: net {net} has other pins in {args.routed}')
            # The spacing rule of the routing session only kept the new wires apart from the held ones; their
            # widths are the default, so the spliced DEF needs no rule of its own.
            entries[by_plain[net]] = re.sub(r' \+ NONDEFAULTRULE metal_spaced', '', new_entry)
        print(f'wires: spliced the wiring of {len(nets)} nets')

    with open(args.out, 'w') as handle:
        handle.write(join_nets(head, lead, order, entries, tail))


if __name__ == '__main__':
    main()
