#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace, shift bench and verdict."""

import argparse
import json
import re
import sys

from netlist import net_loads, read_netlists

BUFFER = re.compile(r'^sg13g2_(buf|inv|dlygate)')
SCAN_FLOP = re.compile(r'^sg13g2_sdf')


def trace_module(modules, name, cache):
    """Length and polarity of every chain of a module, by scan_in bit."""
    if name in cache:
        return cache[name]
    module = modules[name]
    loads = net_loads(module)
    inputs = module.bits('scan_in')
    outputs = set(module.bits('scan_out'))
    chains = {}
    for port in inputs:
        index = int(port[port.index('[') + 1:-1])
        length = 0
        inverted = False
        net = port
        visited = set()
        while True:
            if net in visited:
                raise SystemExit(f'{name}: chain {index} loops at {net}')
            visited.add(net)
            found = follow(modules, net, inverted, loads, outputs, cache)
            if len(found) != 1:
                kinds = ', '.join(sorted(item[0] for item in found)) or 'nothing'
                raise SystemExit(f'{name}: chain {index} forks or ends at {net} ({kinds})')
            kind, target, polarity = found[0]
            inverted = polarity
            if kind == 'port':
                chains[index] = {'length': length, 'inverted': inverted,
                                 'out': int(target[target.index('[') + 1:-1])}
                break
            if kind == 'flop':
                length += 1
                net = target.pins['Q'][0]
                continue
            instance, bit = target
            inner = trace_module(modules, instance.master, cache)[bit]
            length += inner['length']
            inverted ^= inner['inverted']
            net = instance.pins['scan_out'][len(instance.pins['scan_out']) - 1 - inner['out']]
    cache[name] = chains
    return chains


def follow(modules, net, inverted, loads, outputs, cache):
    """Next chain elements reached from a net through buffers and inverters."""
    found = []
    if net in outputs:
        found.append(('port', net, inverted))
    for instance, pin, bit in loads.get(net, []):
        master = instance.master
        if master in modules and pin == 'scan_in':
            found.append(('block', (instance, bit), inverted))
        elif SCAN_FLOP.match(master) and pin == 'SCD':
            found.append(('flop', instance, inverted))
        elif BUFFER.match(master) and pin == 'A':
            output = 'Y' if '_inv' in master else 'X'
            flip = inverted ^ (output == 'Y')
            found.extend(follow(modules, instance.pins[output][0], flip, loads, outputs, cache))
    return found


def stitch_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'stitch: chain (\d+)(?: has| on \S+,) (\d+) flops', line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise SystemExit(f'{path}: no chain lengths found')
    return lengths


def trace(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise SystemExit(f'no module {args.top} in {args.netlist}')
    chains = trace_module(modules, args.top, {})
    expected = {}
    for report in args.report or []:
        expected.update(stitch_lengths(report))
    for index in sorted(chains):
        chain = chains[index]
        note = ' inverted' if chain['inverted'] else ''
        print(f"chain {index:2d}: {chain['length']} flops to scan_out[{chain['out']}]{note}")
    if len(chains) != args.chains:
        raise SystemExit(f'{args.top}: {len(chains)} chains traced, {args.chains} expected')
    # A slice chain at the top is the slice's own, so the slice's report
    # gives its length too.
    for index, length in expected.items():
        if index in chains and chains[index]['length'] != length:
            raise SystemExit(f"chain {index}: {chains[index]['length']} flops traced, "
                             f'{length} in the stitch report')
    module = modules[args.top]
    ports = [(port, module.directions[port], len(module.bits(port))) for port in module.ports]
    with open(args.out, 'w') as handle:
        json.dump({'top': args.top, 'chains': chains, 'ports': ports}, handle, indent=1)


def bench(args):
    with open(args.chains) as handle:
        data = json.load(handle)
    chains = sorted(data['chains'].items(), key=lambda item: int(item[0]))
    longest = max(chain['length'] for _, chain in chains)
    cycles = longest + args.extra
    holds = dict(item.split('=') for item in args.hold)
    lines = ['`timescale 1ns/10ps', '', '// Scan shift through every chain of ' + data['top'],
             'module scan_shift_tb;', '',
             f'  localparam int CHAINS = {len(chains)};',
             f'  localparam int CYCLES = {cycles};',
             '  localparam int LENGTH [CHAINS] = \'{' + ', '.join(str(c['length']) for _, c in chains) + '};',
             '  localparam int SOURCE [CHAINS] = \'{' + ', '.join(index for index, _ in chains) + '};',
             '  localparam int SINK [CHAINS] = \'{' + ', '.join(str(c['out']) for _, c in chains) + '};',
             '  localparam bit INVERTED [CHAINS] = \'{' + ', '.join(str(int(c['inverted'])) for _, c in chains) + '};',
             '', f'  logic shift_clock = 1\'b0;', '']
    connections = []
    for port, direction, width in data['ports']:
        vector = f'[{width - 1}:0] ' if width > 1 else ''
        if port in args.clock:
            connections.append(f'    .{port}(shift_clock)')
            continue
        if direction == 'input':
            value = holds.get(port, '0')
            lines.append(f"  logic {vector}{port} = {'{' + str(width) + '{1' + chr(39) + 'b' + value + '}}'};")
        else:
            lines.append(f'  wire {vector}{port};')
        connections.append(f'    .{port}({port})')
    lines += ['', f'  always #{args.period / 2} shift_clock = ~shift_clock;', '',
              f"  {data['top']} dut (", ',\n'.join(connections), '  );', '',
              '  bit pattern [CHAINS][CYCLES];',
              '  int mismatches [CHAINS];',
              '  int checked [CHAINS];', '',
              '  initial begin',
              '    for (int c = 0; c < CHAINS; c++) begin',
              '      pattern[c][0] = 1\'($urandom);',
              '      scan_in[SOURCE[c]] = pattern[c][0];',
              '    end',
              '    for (int cycle = 1; cycle < CYCLES; cycle++) begin',
              '      @(negedge shift_clock);',
              '      for (int c = 0; c < CHAINS; c++) begin',
              '        if (cycle >= LENGTH[c]) begin',
              '          checked[c]++;',
              '          if (scan_out[SINK[c]] !== (pattern[c][cycle - LENGTH[c]] ^ INVERTED[c])) begin',
              '            mismatches[c]++;',
              '          end',
              '        end',
              '        pattern[c][cycle] = 1\'($urandom);',
              '        scan_in[SOURCE[c]] = pattern[c][cycle];',
              '      end',
              '    end',
              '    for (int c = 0; c < CHAINS; c++) begin',
              '      $display("SHIFT chain %0d length %0d checked %0d mismatches %0d",',
              '               SOURCE[c], LENGTH[c], checked[c], mismatches[c]);',
              '    end',
              '    $finish;',
              '  end', '', 'endmodule', '']
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines))


def verdict(args):
    with open(args.chains) as handle:
        chains = json.load(handle)['chains']
    seen = {}
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r'SHIFT chain (\d+) length (\d+) checked (\d+) mismatches (\d+)', line)
            if match:
                seen[match.group(1)] = [int(value) for value in match.groups()[1:]]
    passed = 0
    for index in sorted(chains, key=int):
        if index not in seen:
            print(f'chain {index}: no result in {args.log}')
            continue
        length, checked, mismatches = seen[index]
        if checked < args.minimum or mismatches:
            print(f'chain {index}: length {length}, {mismatches} of {checked} shifted bits wrong')
        else:
            passed += 1
    print(f'{passed} of {len(chains)} chains shift the pattern through in exactly their length')
    print(f'FIGURE scan_{args.level}_chains_passed {passed}')
    return 0 if passed == len(chains) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('trace')
    command.add_argument('--netlist', action='append', required=True)
    command.add_argument('--top', required=True)
    command.add_argument('--chains', type=int, required=True, help='number of chains expected')
    command.add_argument('--report', action='append', help='stitch log with the chain lengths')
    command.add_argument('--out', required=True)
    command = commands.add_parser('bench')
    command.add_argument('--chains', required=True)
    command.add_argument('--clock', action='append', required=True)
    command.add_argument('--hold', action='append', default=[], help='PORT=VALUE for a static input')
    command.add_argument('--period', type=float, default=40.0)
    command.add_argument('--extra', type=int, default=64, help='cycles shifted beyond the longest chain')
    command.add_argument('--out', required=True)
    command = commands.add_parser('verdict')
    command.add_argument('--chains', required=True)
    command.add_argument('--log', required=True)
    command.add_argument('--level', required=True)
    command.add_argument('--minimum', type=int, default=64, help='fewest bits to check at a chain end')
    args = parser.parse_args()
    if args.command == 'trace':
        trace(args)
        return 0
    if args.command == 'bench':
        bench(args)
        return 0
    return verdict(args)


if __name__ == '__main__':
    sys.exit(main())
