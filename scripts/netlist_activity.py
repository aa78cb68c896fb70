#!/usr/bin/env python3
"""Pin activity for power analysis, from a gate-level run of the netlists.

The simulator writes one SAIF entry a net, scope by scope (the top and each
slice instance). The power analysis matches a file's names to pins, so
`pins` gives every pin on a net that net's entry, inputs as well as outputs,
which keeps gated clock pins at their simulated rate. The analysis still
takes the clock definition's rate on pins that it sees as clock pins, so
`origins` then compares each pin that did not take its activity from the
file with the file.
"""

import argparse
import re
import sys

from netlist import read_netlists

TOKEN = re.compile(r'\(|\)|(?:\\.|[^\s()\\])+')
STATES = ('T0', 'T1', 'TX', 'TC')


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def escape(name):
    return re.sub(r'([^A-Za-z0-9_])', r'\\\1', name)


def read_saif(path):
    """Net activities by hierarchical path, and the file's duration."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    nets = {}
    duration = None
    scope = []
    opened = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '(':
            keyword = tokens[position + 1]
            if keyword == 'INSTANCE':
                scope.append(unescape(tokens[position + 2]))
                opened.append('INSTANCE')
                position += 3
                continue
            if keyword == 'DURATION':
                duration = int(tokens[position + 2])
            if keyword in ('NET', 'PORT', 'SAIFILE'):
                opened.append(keyword)
                position += 2
                continue
            if opened and opened[-1] in ('NET', 'PORT') and tokens[position + 2] == '(':
                values = {}
                cursor = position + 2
                while tokens[cursor] == '(':
                    values[tokens[cursor + 1]] = int(tokens[cursor + 2])
                    cursor += 4
                nets[tuple(scope) + (unescape(keyword),)] = values
                position = cursor + 1
                continue
            depth = 1
            cursor = position + 1
            while depth:
                if tokens[cursor] == '(':
                    depth += 1
                elif tokens[cursor] == ')':
                    depth -= 1
                cursor += 1
            position = cursor
            continue
        if token == ')':
            if opened and opened.pop() == 'INSTANCE':
                scope.pop()
        position += 1
    if duration is None:
        raise SystemExit(f'{path}: no DURATION')
    return nets, duration


def entry(values):
    return ' '.join(f'({state} {values.get(state, 0)})' for state in STATES) + ')'


def pin_bits(instance):
    """(pin name, net) of every pin bit that a net drives or loads."""
    for pin, bits in instance.pins.items():
        for position, bit in enumerate(bits):
            if re.fullmatch(r"1'b[01xz]", bit):
                continue
            yield (pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - position}]'), bit


def write_pins(args):
    with open(args.window) as handle:
        start, end = (int(value) for value in handle.read().split())
    nets, duration = read_saif(args.saif)
    if duration != end - start:
        raise SystemExit(f'netlist_activity: the file covers {duration} ps, the window {end - start} ps')
    scope = tuple(args.scope.split('/'))
    by_scope = {}
    for path, values in nets.items():
        if path[:len(scope)] == scope:
            by_scope.setdefault(path[len(scope):-1], {})[path[-1]] = values
    if () not in by_scope:
        raise SystemExit(f'netlist_activity: no nets under {args.scope}')

    if args.busy:
        busy = by_scope[()].get(args.busy)
        if busy is None:
            raise SystemExit(f'netlist_activity: no activity for {args.busy}')
        share = busy['T1'] / duration
        print(f'{args.busy} high in {100 * share:.1f} % of the window')
        if share < args.busy_share:
            raise SystemExit(f'netlist_activity: the window is not busy ({share:.3f} < {args.busy_share})')

    modules = read_netlists(args.netlist)
    top = modules[args.top]
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )',
             '(DIVIDER / )', '(TIMESCALE 1 ps)', f'(DURATION {duration})', f'(INSTANCE {escape(scope[-1])}', '(NET']
    written = 0
    missing = []
    for port in sorted(top.directions):
        for bit in top.bits(port):
            values = by_scope[()].get(bit)
            if values is None:
                missing.append(bit)
                continue
            lines.append(f'({escape(bit)} {entry(values)}')
            written += 1
    lines.append(')')

    # the top's cells, then each hard block's
    blocks = [((), top)] + [((name,), modules[instance.master]) for name, instance in sorted(top.instances.items())
                            if instance.master in modules]
    for path, module in blocks:
        activity = by_scope.get(path)
        if activity is None:
            raise SystemExit(f"netlist_activity: no nets under {'/'.join(scope + path)}")
        if path:
            lines.append(f'(INSTANCE {escape(path[0])}')
        for name, instance in sorted(module.instances.items()):
            if instance.master in modules:
                continue
            pins = []
            for pin, net in pin_bits(instance):
                values = activity.get(net)
                if values is None:
                    missing.append('/'.join(path + (name, pin)))
                    continue
                pins.append(f'({escape(pin)} {entry(values)}')
            if pins:
                lines += [f'(INSTANCE {escape(name)}', '(NET'] + pins + [')', ')']
                written += len(pins)
        if path:
            lines.append(')')
    lines += [')', ')']

    if missing:
        print(f'netlist_activity: {len(missing)} pins have no net activity, such as {", ".join(missing[:5])}')
        return 1
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'{written} pins over {duration / 1e6:.1f} us, every pin of the netlist, written to {args.out}')
    return 0


def check_origins(args):
    nets, duration = read_saif(args.saif)
    seconds = duration * 1e-12
    written = {'/'.join(path[1:]): values for path, values in nets.items()}
    checked = 0
    wrong = []
    with open(args.origins) as handle:
        for line in handle:
            origin, name, density = line.split()[:3]
            values = written.get(name)
            simulated = values['TC'] / seconds if values else 0.0
            if abs(float(density) - simulated) > 0.01 * max(simulated, 1.0):
                wrong.append(f'{name} ({origin} {float(density):.4g}/s, simulated {simulated:.4g}/s)')
            checked += 1
    if wrong:
        print(f'netlist_activity: {len(wrong)} pins were analysed at another rate than simulated, such as {", ".join(wrong[:3])}')
        return 1
    print(f'{checked} pins took their activity from elsewhere than the file, each at its simulated rate')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    pins = commands.add_parser('pins', help='the SAIF of every pin, from the SAIF of the nets')
    pins.add_argument('--saif', required=True, help='activity of the window, from a run stopped at its end')
    pins.add_argument('--window', required=True, help='start and end of the window in ps, one line')
    pins.add_argument('--scope', required=True, help='instance path of the design, such as vbf_tb/dut')
    pins.add_argument('--netlist', action='append', required=True)
    pins.add_argument('--top', required=True)
    pins.add_argument('--busy', help='net that must be high for a share of the window, such as u_sequencer.issue_valid')
    pins.add_argument('--busy-share', type=float, default=0.0)
    pins.add_argument('--out', required=True)
    origins = commands.add_parser('origins', help='pins analysed with activity from elsewhere, against the SAIF of the pins')
    origins.add_argument('--saif', required=True)
    origins.add_argument('--origins', required=True, help='origin, pin and transitions per second, one pin a line')
    args = parser.parse_args()
    return write_pins(args) if args.command == 'pins' else check_origins(args)


if __name__ == '__main__':
    sys.exit(main())
