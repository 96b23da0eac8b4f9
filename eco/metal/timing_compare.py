#!/usr/bin/env python3
"""Endpoint slack of release 2.1 against release 2.0, with the endpoints that the change can reach set apart"""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..'))
import cone_diff  # noqa: E402


def read_table(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            table[row['endpoint'].replace('\\', '')] = (float(row['setup_ps']), float(row['hold_ps']))
    return table


def changed_nets(args):
    nets = set()
    for path in (args.route, args.cut):
        with open(path) as handle:
            for line in handle:
                name = line.split('\t')[0].strip()
                if name and name != 'net':
                    nets.add(name)
    return nets


# endpoints that a changed net reaches: through logic, and through a clock pin to the flop's output and inputs
def reached(netlist, cells, start):
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if cells[cell]['pins'].get(pin, ('input',))[0] != 'output':
                loads[net].append((name, pin))
    ends = set()
    seen = set()
    stack = list(start)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == 'output':
            ends.add(net)
        for name, pin in loads[net]:
            cell, pins = netlist.instances[name]
            outputs = [other for other_pin, other in pins.items()
                       if cells[cell]['pins'].get(other_pin, ('input',))[0] == 'output']
            if cells[cell]['sequential']:
                if pin in ('CLK', 'CLKA', 'CLKB', 'clk'):
                    ends |= {f'{name}/{other_pin}' for other_pin in pins
                             if cells[cell]['pins'].get(other_pin, ('input',))[0] != 'output'}
                    stack.extend(outputs)
                else:
                    ends.add(f'{name}/{pin}')
            else:
                stack.extend(outputs)
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='folder of the start layout tables, CORNER_MODE.tsv')
    parser.add_argument('--after', required=True)
    parser.add_argument('--netlist', required=True, help='netlist after the change')
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--route', required=True, help='nets routed again')
    parser.add_argument('--cut', required=True, help='nets cut')
    parser.add_argument('--changes', required=True, help='pins that the change connected')
    parser.add_argument('--limit', type=float, default=1.0)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = cone_diff.read_liberty(args.libs)
    netlist = cone_diff.Netlist(args.netlist, cells)
    affected = reached(netlist, cells, changed_nets(args))

    # the changed endpoints proper: pins that the change connected on registers
    direct = set()
    with open(args.changes) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            if row['pin'] in ('D', 'SI', 'SE'):
                direct.add(f'{row["instance"]}/{row["pin"]}'.replace('\\', ''))

    failed = 0
    with open(args.report, 'w') as report:
        report.write('corner\tmode\tendpoints\tunaffected\tworst_setup_shift_ps\tworst_hold_shift_ps\tover_limit\t'
                     'affected\taffected_worst_setup_ps\taffected_worst_hold_ps\tdirect_worst_setup_ps\t'
                     'direct_worst_hold_ps\n')
        for name in sorted(os.listdir(args.after)):
            match = re.fullmatch(r'(slow|typical|fast)_(func|shift)\.tsv', name)
            if not match:
                continue
            corner, mode = match.groups()
            before = read_table(os.path.join(args.before, name))
            after = read_table(os.path.join(args.after, name))
            shifts = []
            over = []
            affected_slacks = []
            direct_slacks = []
            for endpoint, (setup, hold) in after.items():
                if endpoint in direct:
                    direct_slacks.append((setup, hold, endpoint))
                if endpoint in affected or endpoint not in before:
                    affected_slacks.append((setup, hold, endpoint))
                    continue
                old_setup, old_hold = before[endpoint]
                worst = 0.0
                for new, old in ((setup, old_setup), (hold, old_hold)):
                    if math.isinf(new) and math.isinf(old):
                        continue
                    worst = max(worst, abs(new - old))
                shifts.append((abs(setup - old_setup) if not math.isinf(setup) else 0.0,
                               abs(hold - old_hold) if not math.isinf(hold) else 0.0))
                if worst > args.limit:
                    over.append((worst, endpoint))
            worst_setup_shift = max((shift[0] for shift in shifts), default=0.0)
            worst_hold_shift = max((shift[1] for shift in shifts), default=0.0)

            def worst(values, index):
                finite = [value[index] for value in values if not math.isinf(value[index])]
                return f'{min(finite):.1f}' if finite else 'INF'

            report.write(f'{corner}\t{mode}\t{len(after)}\t{len(shifts)}\t{worst_setup_shift:.2f}\t{worst_hold_shift:.2f}\t'
                         f'{len(over)}\t{len(affected_slacks)}\t{worst(affected_slacks, 0)}\t{worst(affected_slacks, 1)}\t'
                         f'{worst(direct_slacks, 0)}\t{worst(direct_slacks, 1)}\n')
            print(f'timing_compare: {corner} {mode}: {len(shifts)} endpoints outside the change, worst shift '
                  f'{worst_setup_shift:.2f} ps setup and {worst_hold_shift:.2f} ps hold, {len(over)} over '
                  f'{args.limit} ps; {len(affected_slacks)} reached by the change')
            for shift, endpoint in sorted(over, reverse=True)[:10]:
                print(f'timing_compare:   {endpoint} moved {shift:.2f} ps')
            failed += len(over)
            with open(os.path.join(os.path.dirname(args.report), f'over_{corner}_{mode}.tsv'), 'w') as table:
                table.write('endpoint\tshift_ps\n')
                for shift, endpoint in sorted(over, reverse=True):
                    table.write(f'{endpoint}\t{shift:.2f}\n')
            with open(os.path.join(os.path.dirname(args.report), f'direct_{corner}_{mode}.tsv'), 'w') as table:
                table.write('endpoint\tsetup_ps\thold_ps\tsetup_before_ps\thold_before_ps\n')
                for setup, hold, endpoint in sorted(direct_slacks, key=lambda item: item[2]):
                    old = before.get(endpoint, (float('nan'), float('nan')))
                    table.write(f'{endpoint}\t{setup}\t{hold}\t{old[0]}\t{old[1]}\n')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
