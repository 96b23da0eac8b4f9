#!/usr/bin/env python3
"""Chain file and spare table of the metal-only change"""

import argparse
import csv
import re
import sys
from collections import defaultdict


# instances and their pin nets from a flat structural netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body))
        instances[name.lstrip('\\').strip()] = (master, {pin: net.lstrip('\\').strip() for pin, net in pins.items()})
    return instances


def chains(args):
    instances = read_netlist(args.netlist)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ('Y', 'QN', 'Q'):
                loads[net].append((name, pin))

    # next flop on the chain: through buffers, delay cells and inverters to exactly one SI pin
    def follow(flop):
        ends = []
        stack = [(instances[flop][1]['QN'], 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r'scan_out\[\d+\]', net):
                ends.append((net, inversions))
            for name, pin in loads[net]:
                if pin == 'SI':
                    ends.append((name, inversions))
                elif pin == 'A' and re.match(r'(BUF|HB|INV)', instances[name][0]):
                    flip = 1 if instances[name][0].startswith('INV') else 0
                    stack.append((instances[name][1]['Y'], inversions + flip))
        if len(ends) > 1:
            sys.exit(f'records: {flop} reaches {len(ends)} scan inputs')
        return ends[0] if ends else (None, 0)

    with open(args.chains) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    first = {}
    lengths = defaultdict(int)
    for row in rows:
        lengths[row['chain']] += 1
        if row['position'] == '0':
            first[row['chain']] = row
    with open(args.out, 'w') as out:
        out.write('chain\tposition\tinstance\tclock\tpolarity\n')
        for chain in sorted(first, key=int):
            row = first[chain]
            flop = row['instance']
            polarity = row['polarity']
            position = 0
            while flop is not None:
                out.write(f'{chain}\t{position}\t{flop}\t{row["clock"]}\t{polarity}\n')
                if flop not in instances:
                    break
                flop, inversions = follow(flop)
                position += 1
                # each QN-only scan flop inverts, and so does each inverter on the way
                if (1 + inversions) % 2:
                    polarity = '-' if polarity == '+' else '+'
            print(f'records: chain {chain}: {position + 1} entries, {lengths[chain]} before the change')


def spares(args):
    used = {}
    with open(args.change) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            kind, name, _, function = line.rstrip('\n').split('\t')
            if kind in ('gate', 'flop'):
                used[name] = function
    with open(args.spares) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    names = {row['instance'] for row in rows}
    missing = sorted(set(used) - names)
    if missing:
        sys.exit(f'records: not in the spare table: {", ".join(missing)}')
    with open(args.out, 'w') as out:
        out.write('cluster\tinstance\tmaster\tx_um\ty_um\tused\n')
        for row in rows:
            mark = 'yes' if row['instance'] in used else 'no'
            out.write(f'{row["cluster"]}\t{row["instance"]}\t{row["master"]}\t{row["x_um"]}\t{row["y_um"]}\t{mark}\n')
    print(f'records: {len(used)} of {len(rows)} spares used')


# one line per cell of the change: the spare that builds it, its cluster and place, and what it connects
def mapping(args):
    with open(args.spares) as handle:
        places = {row['instance']: row for row in csv.DictReader(handle, delimiter='\t')}
    with open(args.change) as handle, open(args.out, 'w') as out:
        out.write('function\tcell\tspare\tcluster\tx_um\ty_um\tconnections\n')
        count = 0
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            kind, name, connections, function = line.rstrip('\n').split('\t')
            if kind not in ('gate', 'flop'):
                continue
            row = places[name]
            cell = row['master'].split('_')[0]
            out.write(f'{function}\t{cell}\t{name}\t{row["cluster"]}\t{row["x_um"]}\t{row["y_um"]}\t{connections}\n')
            count += 1
    print(f'records: {count} cells of the change mapped to spares')


# A copy of the netlist with each used spare flop named after the register it holds, as synthesis names it, so
# that a check that pairs registers by name finds them
def rename(args):
    with open(args.synth) as handle:
        synthesized = re.findall(r'^\s*\w+\s+\\?(\S+)\s*\(', handle.read(), re.M)
    names = {}
    with open(args.change) as handle:
        for line in handle:
            if not line.startswith('flop\t'):
                continue
            _, spare, connections, _ = line.rstrip('\n').split('\t')
            output = dict(item.split('=', 1) for item in connections.split())['QN']
            register = output[:-2] if output.endswith('_n') else output
            found = [name for name in synthesized if name.startswith(register + '$')]
            if len(found) != 1:
                sys.exit(f'records: {len(found)} registers of synthesis named {register}')
            names[spare] = found[0]
    with open(args.netlist) as handle:
        text = handle.read()
    for spare, register in names.items():
        text, count = re.subn(rf'(\s){re.escape(spare)}(\s+\()', rf'\1\\{register} \2', text)
        if count != 1:
            sys.exit(f'records: {spare} found {count} times in {args.netlist}')
        print(f'records: {spare} named {register}')
    with open(args.out, 'w') as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='command', required=True)
    chain = sub.add_parser('chains')
    chain.add_argument('--chains', required=True, help="release 2.0's chain file")
    chain.add_argument('--netlist', required=True)
    chain.add_argument('--out', required=True)
    spare = sub.add_parser('spares')
    spare.add_argument('--spares', required=True, help="release 2.0's spare table")
    spare.add_argument('--change', required=True)
    spare.add_argument('--out', required=True)
    table = sub.add_parser('mapping')
    table.add_argument('--spares', required=True, help="release 2.0's spare table")
    table.add_argument('--change', required=True)
    table.add_argument('--out', required=True)
    named = sub.add_parser('rename')
    named.add_argument('--netlist', required=True)
    named.add_argument('--synth', required=True)
    named.add_argument('--change', required=True)
    named.add_argument('--out', required=True)
    args = parser.parse_args()
    {'chains': chains, 'spares': spares, 'mapping': mapping, 'rename': rename}[args.command](args)


if __name__ == '__main__':
    main()
