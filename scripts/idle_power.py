#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two power reports."""

import argparse
import json
import sys

# report groups, and the name each is printed under
GROUPS = (('Clock', 'clock tree'), ('Sequential', 'registers'), ('Combinational', 'logic'))


def read_groups(path):
    with open(path) as handle:
        groups = json.load(handle)
    for group in [name for name, _ in GROUPS] + ['Macro', 'Pad', 'Total']:
        if group not in groups or 'total' not in groups[group]:
            raise SystemExit(f'{path}: no {group} group')
    return groups


def cell_power(groups):
    return groups['Total']['total'] - groups['Macro']['total'] - groups['Pad']['total']


def window(path, run):
    with open(path) as handle:
        start, end = (int(value) for value in handle.read().split())
    return f'{run} run {start / 1e6:.3f} to {end / 1e6:.3f} us'


def breakdown(label, groups):
    parts = ', '.join(f'{name} {groups[group]["total"] * 1e3:.3f} mW' for group, name in GROUPS)
    return f'{label}: {parts}; banks {groups["Macro"]["total"] * 1e3:.3f} mW, not counted'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--idle', required=True)
    parser.add_argument('--full', required=True)
    parser.add_argument('--idle-window', required=True, help='start and end of the idle window in ps')
    parser.add_argument('--full-window', required=True, help='start and end of the full-load window in ps')
    parser.add_argument('--limit', type=float, required=True, help='percent of full load')
    parser.add_argument('--basis', required=True, help='what the figures rest on, printed with them')
    args = parser.parse_args()
    idle_groups = read_groups(args.idle)
    full_groups = read_groups(args.full)
    idle = cell_power(idle_groups)
    full = cell_power(full_groups)
    if full <= 0:
        raise SystemExit('idle_power: no power at full load')
    share = 100.0 * idle / full
    windows = f"{window(args.idle_window, 'idle')}, {window(args.full_window, 'workload')}"
    print(f'standard-cell power: idle {idle * 1e3:.3f} mW, full load {full * 1e3:.3f} mW '
          f'({args.basis}; testbench {windows}; typical corner)')
    print(breakdown('idle', idle_groups))
    print(breakdown('full load', full_groups))
    print(f'FIGURE idle_cell_power_mw {idle * 1e3:.3f}')
    print(f'FIGURE full_cell_power_mw {full * 1e3:.3f}')
    print(f'FIGURE idle_power_pct {share:.1f}')
    if share > args.limit:
        print(f'FAIL idle power is {share:.1f} % of full load, over {args.limit:.0f} %')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
