#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two power reports."""

import argparse
import json
import sys


def cell_power(path):
    with open(path) as handle:
        groups = json.load(handle)
    try:
        return groups['Total']['total'] - groups['Macro']['total'] - groups['Pad']['total']
    except KeyError as missing:
        raise SystemExit(f'{path}: no {missing} group')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--idle', required=True)
    parser.add_argument('--full', required=True)
    parser.add_argument('--limit', type=float, required=True, help='percent of full load')
    parser.add_argument('--basis', required=True, help='what the figures rest on, printed with them')
    args = parser.parse_args()
    idle = cell_power(args.idle)
    full = cell_power(args.full)
    if full <= 0:
        raise SystemExit('idle_power: no power at full load')
    share = 100.0 * idle / full
    print(f'standard-cell power: idle {idle * 1e3:.3f} mW, full load {full * 1e3:.3f} mW ({args.basis})')
    print(f'FIGURE idle_cell_power_mw {idle * 1e3:.3f}')
    print(f'FIGURE full_cell_power_mw {full * 1e3:.3f}')
    print(f'FIGURE idle_power_pct {share:.1f}')
    if share > args.limit:
        print(f'FAIL idle power is {share:.1f} % of full load, over {args.limit:.0f} %')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
