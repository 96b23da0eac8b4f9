#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict


# read cell pins and output functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r'[{}]').search(text, position)
                depth += 1 if brace.group(0) == '{' else -1
                position = brace.end()
            body = text[start:position]
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]', body))
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                pin_depth = 1
                pin_position = pin_start
                while pin_depth:
                    brace = re.compile(r'[{}]').search(body, pin_position)
                    pin_depth += 1 if brace.group(0) == '{' else -1
                    pin_position = brace.end()
                pin_body = body[pin_start:pin_position]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', body[bus.end():bus.end() + 400])
                pins[bus.group(1)] = (direction.group(1) if direction else 'input', None)
            cells[name] = {'sequential': sequential or 'fakeram' in name, 'pins': pins}
    return cells


# compile a Liberty function into a Python expression over pin values
def compile_function(text):
    if text.strip() in ('0', '1'):
        return compile('0' if text.strip() == '0' else 'MASK', text, 'eval')
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return compile(expression.strip(), text, 'eval')


# parse a flat structural netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r'\b(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);', body):
        direction = match.group(1)
        for name in match.group(5).split(','):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    token = r'(\\\S+\s|[\w\[\]\.\$]+)'
    pattern = re.compile(r'(\w+)\s+' + token + r'\s*\((.*?)\)\s*;', re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
            continue
        if name.startswith('\\'):
            name = name[1:]
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]*)\s*\)', connections):
            net = pin.group(2).strip()
            if net.startswith('\\'):
                net = net[1:]
            if net:
                pins[pin.group(1)] = net
        instances[name] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            if library is None:
                sys.exit(f'cone_diff: cell {cell} of {name} is in no Liberty file')
            for pin, net in pins.items():
                if library['pins'].get(pin, ('input',))[0] == 'output':
                    self.driver[net] = ('cell', name, pin)

        self.kept = set()

    def is_leaf_cell(self, name):
        return self.cells[self.instances[name][0]]['sequential']

    # registers, memories and clock gates end a cone, and so do cells that the RTL instantiates by name
    def ends_cone(self, name):
        return self.is_leaf_cell(name) or name in self.kept

    # endpoints: inputs of registers, clock gates and memories, and the output ports
    def endpoints(self):
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, net in pins.items():
                if self.cells[cell]['pins'].get(pin, ('input',))[0] != 'output':
                    points[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == 'output':
                points[('port', name)] = name
        return points

    # evaluate nets in parallel over random leaf values
    def evaluate(self, nets, leaf_value, mask):
        values = {}
        functions = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = self.driver.get(net)
            if source is None:
                values[net] = 0
                stack.pop()
                continue
            if source[0] == 'port':
                values[net] = leaf_value(('port', source[1]))
                stack.pop()
                continue
            _, instance, pin = source
            cell, pins = self.instances[instance]
            if self.is_leaf_cell(instance):
                values[net] = leaf_value((instance, pin))
                stack.pop()
                continue
            inputs = [other for other_pin, other in pins.items()
                      if self.cells[cell]['pins'].get(other_pin, ('input',))[0] != 'output']
            missing = [other for other in inputs if other not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in functions:
                text = self.cells[cell]['pins'][pin][1]
                if text is None:
                    sys.exit(f'cone_diff: {cell} pin {pin} has no function')
                functions[key] = compile_function(text)
            environment = {other_pin: values[other] for other_pin, other in pins.items() if other in values}
            values[net] = eval(functions[key], {'MASK': mask}, {'v': environment}) & mask
            stack.pop()
        return values

    # combinational cells between the given nets and their leaves
    def cone(self, nets):
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == 'port' or self.ends_cone(source[1]):
                continue
            gates.add(source[1])
            cell, pins = self.instances[source[1]]
            for pin, other in pins.items():
                if self.cells[cell]['pins'].get(pin, ('input',))[0] != 'output':
                    stack.append(other)
        return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='netlist synthesized from the released RTL')
    parser.add_argument('--after', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--libs', required=True, nargs='+')
    parser.add_argument('--plan', required=True, help='plan for the layout script')
    parser.add_argument('--patterns', type=int, default=1 << 16)
    parser.add_argument('--rounds', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.libs)
    print(f'cone_diff: {len(cells)} cells read from Liberty')
    before = Netlist(arguments.before, cells)
    after = Netlist(arguments.after, cells)
    print(f'cone_diff: {len(before.instances)} instances before, {len(after.instances)} after')

    points_before = before.endpoints()
    points_after = after.endpoints()
    common = sorted(set(points_before) & set(points_after))
    added = sorted(set(points_after) - set(points_before))
    removed = sorted(set(points_before) - set(points_after))
    print(f'cone_diff: {len(common)} endpoints in both, {len(added)} added, {len(removed)} removed')

    # Compare every common endpoint over rounds of random leaf values, the same value for a leaf of the
    # same name in both netlists. A miss here is caught by the equivalence check of the ECO netlist.
    changed = set()
    mask = (1 << arguments.patterns) - 1
    for round_index in range(arguments.rounds):
        generator = random.Random(arguments.seed + round_index)
        leaves = {}

        def leaf_value(key):
            if key not in leaves:
                leaves[key] = generator.getrandbits(arguments.patterns)
            return leaves[key]

        values_before = before.evaluate([points_before[key] for key in common], leaf_value, mask)
        values_after = after.evaluate([points_after[key] for key in common], leaf_value, mask)
        found = {key for key in common if values_before[points_before[key]] != values_after[points_after[key]]}
        print(f'cone_diff: round {round_index}, {len(found - changed)} more endpoints differ')
        changed |= found
        del values_before, values_after
    changed = sorted(changed)
    print(f'cone_diff: {len(changed)} endpoints differ over {arguments.rounds} rounds of {arguments.patterns} patterns')
    for key in changed:
        print(f'cone_diff: changed {key[0]} {key[1]}')
    for key in added:
        print(f'cone_diff: added {key[0]} {key[1]}')
    for key in removed:
        print(f'cone_diff: removed {key[0]} {key[1]}')

    new_registers = sorted({key[0] for key in added if key[0] != 'port'} - set(before.instances))
    if any(key[0] == 'port' for key in added + removed) or removed:
        sys.exit('cone_diff: ports or registers were removed or added as ports, which this ECO does not handle')

    # Cells that the RTL instantiates by name (such as a reset synchronizer's scan bypass) stay where they
    # are and feed the new cones, so that no second copy of them appears.
    after.kept = {name for name, (cell, _) in after.instances.items()
                  if name in before.instances and before.instances[name][0] == cell
                  and not after.is_leaf_cell(name) and not re.search(r'(^|\.)_\d+_$', name)}
    print(f'cone_diff: {len(after.kept)} cells instantiated by name end the cones')

    # cones of the patched netlist that replace the changed ones
    targets = [points_after[key] for key in changed + added if key[1] != 'CLK']
    gates = sorted(after.cone(targets))
    print(f'cone_diff: {len(gates)} cells in the new cones, {len(new_registers)} new registers')

    # the leaves that the new cones read, named by their driving register, memory or port
    leaf_nets = {}
    for gate in gates:
        cell, pins = after.instances[gate]
        for pin, net in pins.items():
            if cells[cell]['pins'].get(pin, ('input',))[0] == 'output':
                continue
            source = after.driver.get(net)
            if source is None:
                sys.exit(f'cone_diff: net {net} into {gate} has no driver')
            if source[0] == 'port':
                leaf_nets[net] = ('port', source[1], '-')
            elif after.ends_cone(source[1]):
                leaf_nets[net] = ('pin', source[1], source[2])
    for key in changed + added:
        if key[1] == 'CLK':
            continue
        net = points_after[key]
        source = after.driver.get(net)
        if source is not None and (source[0] == 'port' or after.ends_cone(source[1])):
            leaf_nets[net] = ('port', source[1], '-') if source[0] == 'port' else ('pin', source[1], source[2])

    # a register of the old design that shares each new register's clock net
    clock_reference = {}
    for register in new_registers:
        cell, pins = after.instances[register]
        clock_net = pins.get('CLK')
        reference = None
        for name, (other_cell, other_pins) in sorted(after.instances.items()):
            if name in before.instances and other_pins.get('CLK') == clock_net and cells[other_cell]['sequential'] \
                    and 'fakeram' not in other_cell and not other_cell.startswith('ICG'):
                reference = name
                break
        if reference is None:
            sys.exit(f'cone_diff: no released register shares the clock of {register}')
        clock_reference[register] = reference

    # Buffers of the new cones are left out: their loads take the buffer's input net. Repair in layout
    # buffers again where the new nets need it.
    alias = {}
    for gate in list(gates):
        cell, pins = after.instances[gate]
        if cell.startswith('BUF'):
            alias[pins['Y']] = pins['A']
            gates.remove(gate)

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    print(f'cone_diff: {len(alias)} buffers of the new cones left out, {len(gates)} cells to copy')
    used = set()
    for gate in gates:
        used.update(resolve(net) for net in after.instances[gate][1].values())
    for key in changed + added:
        used.add(resolve(points_after[key]))
    for register in new_registers:
        used.update(resolve(net) for pin, net in after.instances[register][1].items() if pin != 'CLK')
    leaf_nets = {net: value for net, value in leaf_nets.items() if net in used}

    with open(arguments.plan, 'w') as plan:
        plan.write(f'# Generated by eco/cone_diff.py from {arguments.before} and {arguments.after}\n')
        for net, (kind, owner, pin) in sorted(leaf_nets.items()):
            plan.write(f'leaf\t{net}\t{kind}\t{owner}\t{pin}\n')
        for gate in gates:
            cell, pins = after.instances[gate]
            connections = ' '.join(f'{pin} {resolve(net)}' for pin, net in sorted(pins.items()))
            plan.write(f'cell\t{gate}\t{cell}\t{connections}\n')
        for register in new_registers:
            cell, pins = after.instances[register]
            connections = ' '.join(f'{pin} {resolve(net)}' for pin, net in sorted(pins.items()) if pin != 'CLK')
            plan.write(f'register\t{register}\t{cell}\t{clock_reference[register]}\t{connections}\n')
        for key in changed:
            plan.write(f'endpoint\t{key[0]}\t{key[1]}\t{resolve(points_after[key])}\n')
    print(f'cone_diff: wrote {arguments.plan}')


if __name__ == '__main__':
    main()
