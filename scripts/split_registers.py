#!/usr/bin/env python3
"""Registers, macro inputs and outputs whose logic cone holds a split cell.

The ECO rebuilds each sg13g2_a221oi_1 as an sg13g2_a22oi_1 into an
sg13g2_nor2b_1 (INSTANCE_aoi and INSTANCE_nor). A comparison that takes a
register's logic cone gate by gate sees every point behind such a pair as
changed, though equivalence proves it equal. This script follows the new
cells' outputs forward through combinational cells and prints each point
that it reaches, one name a line: a register by its output net (Q), a macro
input as INSTANCE/PIN, an output port by its name.

It fails when a split instance named in the list is not in the netlist, or
when a pair reaches nothing.
"""

import argparse
import sys

from netlist import OUTPUT_PINS, read_netlists, net_loads

# cells that end a cone: flip-flops, latches and clock gates
SEQUENTIAL = ('sg13g2_sdfrbp', 'sg13g2_dfrbp', 'sg13g2_sdfbbp', 'sg13g2_dfrbpq', 'sg13g2_sdfrbpq',
              'sg13g2_dllrq', 'sg13g2_dlhq', 'sg13g2_dlhrq', 'sg13g2_dllr', 'sg13g2_dlhr',
              'sg13g2_lgcp', 'sg13g2_slgcp')


def sequential(master):
    return master.startswith(SEQUENTIAL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='the ECO netlist, flat')
    parser.add_argument('--splits', required=True, help='split_instances.txt of the ECO')
    parser.add_argument('--top', required=True, help='module name')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    modules = read_netlists([args.netlist])
    if args.top not in modules:
        print(f'split_registers: no module {args.top} in {args.netlist}', file=sys.stderr)
        return 1
    module = modules[args.top]
    names = [line.strip() for line in open(args.splits) if line.strip()]
    originals = [name for name in names if not name.endswith(('_aoi', '_nor'))]
    if not originals:
        print(f'split_registers: no split instance in {args.splits}', file=sys.stderr)
        return 1

    loads = net_loads(module)
    outputs = {bit for port, direction in module.directions.items() if direction == 'output'
               for bit in module.bits(port)}
    reached = set()
    for original in originals:
        for part in ('_aoi', '_nor'):
            if original + part not in module.instances:
                print(f'split_registers: {original + part} not in {args.netlist}', file=sys.stderr)
                return 1
        start = module.instances[original + '_nor']
        frontier = [bit for pin, bits in start.pins.items() if pin in OUTPUT_PINS for bit in bits]
        seen = set(frontier)
        found = set()
        while frontier:
            net = frontier.pop()
            if net in outputs:
                found.add(net)
            for instance, pin, _ in loads.get(net, []):
                if sequential(instance.master):
                    for out_pin in ('Q', 'GCLK'):
                        if out_pin in instance.pins:
                            found.add(instance.pins[out_pin][0])
                    continue
                if not instance.master.startswith('sg13g2_'):
                    found.add(f'{instance.name}/{pin}')
                    continue
                for out_pin, bits in instance.pins.items():
                    if out_pin in OUTPUT_PINS:
                        for bit in bits:
                            if bit not in seen:
                                seen.add(bit)
                                frontier.append(bit)
        if not found:
            print(f'split_registers: the split of {original} reaches no register, macro or output',
                  file=sys.stderr)
            return 1
        reached |= found

    with open(args.out, 'w') as handle:
        for name in sorted(reached):
            handle.write(name + '\n')
    print(f'split_registers: {len(originals)} splits reach {len(reached)} points; written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
