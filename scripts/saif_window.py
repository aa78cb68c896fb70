#!/usr/bin/env python3
"""Switching activity of one time window, in the names of the layout netlists.

The simulator writes activity from a start time to the end of the run, so a
window is the difference of two such files. The RTL's hierarchy is then
folded into the flat names that synthesis gives nets (u_link.u_in_fifo.x[3]),
except at the hardened blocks, which stay instances of their own. The power
analysis matches a file's names to pins, so each net is written as the
output pin of the cell that drives it in the netlist.
"""

import argparse
import re
import sys

from netlist import OUTPUT_PINS, read_netlists

TOKEN = re.compile(r'\(|\)|(?:\\.|[^\s()\\])+')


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
                name = unescape(keyword)
                values = {}
                cursor = position + 2
                while tokens[cursor] == '(':
                    values[tokens[cursor + 1]] = int(tokens[cursor + 2])
                    cursor += 4
                nets[tuple(scope) + (name,)] = values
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='activity from the window start to the end of the run')
    parser.add_argument('--end', required=True, help='activity from the window end to the end of the run')
    parser.add_argument('--scope', required=True, help='instance path of the design, such as vbf_tb/dut')
    parser.add_argument('--block', action='append', default=[], help='instance kept as a level of its own')
    parser.add_argument('--busy', help='net that must be high for a share of the window, such as u_sequencer/issue_valid')
    parser.add_argument('--busy-share', type=float, default=0.0)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start, start_duration = read_saif(args.start)
    end, end_duration = read_saif(args.end)
    window = start_duration - end_duration
    if window <= 0:
        raise SystemExit('saif_window: the window is empty')
    scope = tuple(args.scope.split('/'))

    folded = {}
    for path, values in start.items():
        if path[:len(scope)] != scope:
            continue
        later = end.get(path, {'T0': 0, 'T1': 0, 'TX': 0, 'TC': 0})
        activity = {key: values.get(key, 0) - later.get(key, 0) for key in ('T0', 'T1', 'TX', 'TC')}
        if min(activity.values()) < 0:
            raise SystemExit(f"saif_window: {'/'.join(path)} has less activity in the longer file")
        inner = path[len(scope):]
        owner = ''
        if len(inner) > 1 and inner[0] in args.block:
            owner, inner = inner[0], inner[1:]
        folded.setdefault(owner, {})['.'.join(inner)] = activity

    if args.busy:
        owner_name = args.busy.replace('/', '.')
        busy = folded.get('', {}).get(owner_name)
        if busy is None:
            raise SystemExit(f'saif_window: no activity for {args.busy}')
        share = busy['T1'] / window
        print(f'{args.busy} high in {100 * share:.1f} % of the window')
        if share < args.busy_share:
            raise SystemExit(f'saif_window: the window is not busy ({share:.3f} < {args.busy_share})')

    modules = read_netlists(args.netlist)
    top = modules[args.top]
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )',
             '(DIVIDER / )', '(TIMESCALE 1 ps)', f'(DURATION {window})', f'(INSTANCE {escape(scope[-1])}']
    matched = 0
    for owner in sorted(folded):
        module = modules[top.instances[owner].master] if owner else top
        drivers = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                if pin in OUTPUT_PINS and len(bits) == 1:
                    drivers.setdefault(bits[0], []).append((instance.name, pin))
        if owner:
            lines.append(f'(INSTANCE {escape(owner)}')
        ports = []
        cells = {}
        for name, activity in sorted(folded[owner].items()):
            entry = (f"(T0 {activity['T0']}) (T1 {activity['T1']}) "
                     f"(TX {activity['TX']}) (TC {activity['TC']}))")
            if name.split('[')[0] in module.directions:
                ports.append(f'({escape(name)} {entry}')
                matched += 1
            for instance, pin in drivers.get(name, []):
                cells.setdefault(instance, []).append(f'({pin} {entry}')
                matched += 1
        lines += ['(NET'] + ports + [')']
        for instance in sorted(cells):
            lines += [f'(INSTANCE {escape(instance)}', '(NET'] + cells[instance] + [')', ')']
        if owner:
            lines.append(')')
    lines += [')', ')']
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    nets = sum(len(names) for names in folded.values())
    print(f'{nets} nets of the RTL over {window / 1e3:.0f} ns, {matched} pins of the netlist written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
