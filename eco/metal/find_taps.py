#!/usr/bin/env python3
"""Nets of the released netlist that carry the signals a metal-only change taps"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..'))
import cone_diff  # noqa: E402

PATTERNS = 2048

# addresses that the ring decodes, so that each decode is met often enough to tell nets apart
ADDRESSES = [0x00, 0x3f, 0x01, 0x02, 0x20, 0x23, 0x3e, 0x1f]


# layers of each net's wiring in the DEF
def wiring_layers(path, names):
    with open(path) as handle:
        text = handle.read()
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS')
    layers = {}
    for entry in text[start:end].split('\n    - ')[1:]:
        name = entry.split()[0].replace('\\', '')
        if name in names:
            found = set(re.findall(r'(?:ROUTED|NEW) (M\d)', entry))
            found |= {f'M{pair[1]}' for pair in re.findall(r'\bVIA(\d)(\d)\b', entry)}
            layers[name] = found
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help="release 2.0's final netlist")
    parser.add_argument('--def', dest='def_file', required=True, help="release 2.0's final DEF")
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells = cone_diff.read_liberty(args.libs)
    netlist = cone_diff.Netlist(args.netlist, cells)

    # the reset synchronizers' bypass cells stand for the synchronized resets
    bypass = {name for name in netlist.instances if name.endswith('.u_bypass')}
    register = netlist.is_leaf_cell
    netlist.is_leaf_cell = lambda name: name in bypass or register(name)

    mask = (1 << PATTERNS) - 1
    generator = random.Random(1)
    leaves = {}

    def leaf_value(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(PATTERNS)
        return leaves[key]

    def find(name):
        if name not in netlist.instances:
            sys.exit(f'find_taps: no instance {name}')
        return name

    # a register's value is the complement of its scan flop's QN
    def value(name):
        return ~leaf_value((find(name), 'QN')) & mask

    # resets are asserted in one pattern of four
    def reset(name):
        key = (find(name + '.u_bypass'), 'Y')
        if key not in leaves:
            leaves[key] = mask & ~(generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS))
        return ~leaves[key] & mask

    addresses = [generator.choice(ADDRESSES + [generator.getrandbits(8)]) for _ in range(PATTERNS)]
    for bit in range(8):
        bits = sum(((address >> bit) & 1) << index for index, address in enumerate(addresses))
        leaves[(find(f'u_ring_node.frame_addr[{bit}]$_SDFFE_PP0P_'), 'QN')] = ~bits & mask
    frame_addr = [value(f'u_ring_node.frame_addr[{bit}]$_SDFFE_PP0P_') for bit in range(8)]

    # the signals of the change, from the RTL's own terms
    ring_rst = reset('u_rst_ring')
    core_rst = reset('u_rst_core')
    core_rst_ring = reset('u_rst_core_ring')
    answered = (value('u_ring_node.in_valid$_SDFF_PP0_') & value('u_ring_node.expect_data$_SDFF_PP0_')
                & value('u_ring_node.frame_answer$_SDFFE_PP0P_') & ~value('u_ring_node.frame_error$_SDFFE_PP0P_'))
    write = value('u_ring_node.frame_write$_SDFFE_PP0P_')
    address_ctrl = mask
    for bit in frame_addr:
        address_ctrl &= ~bit
    address_id = mask
    for bit in range(8):
        address_id &= frame_addr[bit] if bit < 6 else ~frame_addr[bit]
    in_flight = value('u_ring_node.cfg_req$_SDFF_PP0_') ^ value('u_ring_node.u_sync_cfg_ack.stage2$_DFF_P_')
    state0 = value('u_acq_seq.state[0]$_SDFF_PP0_')
    state1 = value('u_acq_seq.state[1]$_SDFF_PP0_')
    idle = ~state0 & ~state1 & mask
    run = value('u_acq_regs.u_sync_run.stage2$_DFF_P_')
    targets = {
        'CTRL address': address_ctrl,
        'ID address': address_id,
        'CTRL write': answered & write & address_ctrl,
        'read, out of reset': answered & ~write & ~ring_rst & mask,
        'held set sent': value('u_ring_node.dirty$_SDFF_PP0_') & ~in_flight & ~core_rst_ring & mask,
        'ring reset': ring_rst,
        'core reset': core_rst,
        'held set taken': ((value('u_acq_regs.u_sync_cfg_req.stage2$_DFF_P_') ^ value('u_acq_regs.cfg_ack$_DFFE_PP_'))
                           & (idle | ~value('u_acq_regs.cfg_valid$_SDFF_PP0_')) & ~core_rst & mask),
        'synchronized RUN': run,
        'RUN out of reset': run & ~core_rst & mask,
        'in_data[2]': value('u_ring_node.in_data[2]$_SDFF_PP0_'),
        'state[0]': state0,
        'state[1]': state1,
    }

    # every net in the input cones of the registers
    roots = [pins[pin] for name, (cell, pins) in netlist.instances.items() if register(name)
             for pin in ('D', 'SI', 'SE') if pin in pins]
    values = netlist.evaluate(roots, leaf_value, mask)
    matches = {name: [] for name in targets}
    for net, net_value in values.items():
        for name, target in targets.items():
            if net_value == target:
                matches[name].append(('+', net))
            elif net_value == (~target & mask):
                matches[name].append(('-', net))
    layers = wiring_layers(args.def_file, {net for found in matches.values() for _, net in found})

    with open(args.out, 'w') as out:
        out.write('signal\tpolarity\tnet\tlayers\tm1_to_m4\n')
        for name, found in matches.items():
            for polarity, net in sorted(found, key=lambda item: item[1]):
                used = sorted(layers.get(net, set()))
                low = all(int(layer[1:]) <= 4 for layer in used)
                out.write(f'{name}\t{polarity}\t{net}\t{" ".join(used)}\t{"yes" if low else "no"}\n')
            print(f'find_taps: {name}: {len(found)} nets, '
                  f'{sum(1 for _, net in found if all(int(layer[1:]) <= 4 for layer in layers.get(net, set())))} '
                  f'on M1 to M4 alone')
            if not found:
                print(f'find_taps: no net carries {name}')


if __name__ == '__main__':
    main()
