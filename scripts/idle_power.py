#!/usr/bin/env python3
"""Idle standard-cell power against full load, from power reports of the same activity at several corners."""

import argparse
import json
import math
import re
import sys

# report groups, and the name each is printed under
GROUPS = (('Clock', 'clock tree'), ('Sequential', 'registers'), ('Combinational', 'logic'))


def read_text(path, what):
    try:
        with open(path, errors='replace') as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f'idle_power: no {what} {path}: {error.strerror}')


def read_groups(path):
    try:
        groups = json.loads(read_text(path, 'power report'))
    except json.JSONDecodeError as error:
        raise SystemExit(f'{path}: not a power report: {error}')
    for group in [name for name, _ in GROUPS] + ['Macro', 'Pad', 'Total']:
        if not isinstance(groups, dict) or not isinstance(groups.get(group), dict) or 'total' not in groups[group]:
            raise SystemExit(f'{path}: no {group} group')
        value = groups[group]['total']
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise SystemExit(f'{path}: the {group} total is not a power: {value!r}')
    return groups


def cell_power(groups):
    return groups['Total']['total'] - groups['Macro']['total'] - groups['Pad']['total']


def window(path, run):
    text = read_text(path, 'window')
    if not re.fullmatch(r'\s*\d+\s+\d+\s*', text):
        raise SystemExit(f'{path}: not a start and an end in ps: {text.strip()!r}')
    start, end = (int(value) for value in text.split())
    if end <= start:
        raise SystemExit(f'{path}: the window ends at {end} ps, not after its start at {start} ps')
    return f'{run} run {start / 1e6:.3f} to {end / 1e6:.3f} us'


def conditions(paths):
    """Nominal voltage and temperature of a corner's Liberty files, which must all agree."""
    found = {}
    for path in paths:
        text = read_text(path, 'Liberty')
        values = []
        for key in ('nom_voltage', 'nom_temperature'):
            match = re.search(rf'^\s*{key}\s*:\s*(-?\d+(?:\.\d*)?)\s*;', text, re.M)
            if not match:
                raise SystemExit(f'{path}: no {key} that reads as a number')
            values.append(float(match[1]))
        found[path] = tuple(values)
    if not found:
        raise SystemExit('idle_power: a corner has no Liberty')
    if len(set(found.values())) > 1:
        listed = ', '.join(f'{path} at {volts:g} V, {celsius:g} C' for path, (volts, celsius) in found.items())
        raise SystemExit(f'idle_power: the Liberty files of one corner disagree: {listed}')
    return next(iter(found.values()))


def breakdown(label, groups):
    parts = ', '.join(f'{name} {groups[group]["total"] * 1e3:.3f} mW' for group, name in GROUPS)
    return f'{label}: {parts}; banks {groups["Macro"]["total"] * 1e3:.3f} mW, not counted'


def by_corner(entries, what, names):
    found = {}
    for name, *values in entries or []:
        if name in found:
            raise SystemExit(f'idle_power: {what} given twice for corner {name}')
        found[name] = values
    if set(found) != set(names):
        raise SystemExit(f'idle_power: {what} given for {sorted(found)}, corners are {names}')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--corner', nargs=3, action='append', required=True, metavar=('NAME', 'IDLE', 'FULL'),
                        help='a corner and its idle and full-load power reports')
    parser.add_argument('--liberty', nargs=2, action='append', metavar=('NAME', 'FILES'),
                        help="the corner's Liberty files, separated by spaces")
    parser.add_argument('--parasitics', nargs=2, action='append', metavar=('NAME', 'TEXT'),
                        help="what the corner's parasitics are, printed with its figures")
    parser.add_argument('--judge', required=True, help='the corner held to the limit')
    parser.add_argument('--idle-window', required=True, help='start and end of the idle window in ps')
    parser.add_argument('--full-window', required=True, help='start and end of the full-load window in ps')
    parser.add_argument('--limit', type=float, required=True, help='percent of full load')
    parser.add_argument('--basis', required=True, help='what the activity rests on, printed with the figures')
    args = parser.parse_args()

    names = [name for name, _, _ in args.corner]
    if len(set(names)) != len(names):
        raise SystemExit(f'idle_power: a corner is given twice: {names}')
    if args.judge not in names:
        raise SystemExit(f'idle_power: the judged corner {args.judge} is none of {names}')
    libraries = {name: values[0].split() for name, values in by_corner(args.liberty, 'Liberty', names).items()}
    parasitics = {name: values[0] for name, values in by_corner(args.parasitics, 'parasitics', names).items()}

    # the corners' conditions
    # The limit is held where leakage is highest and switching lowest, so the
    # judged corner must be the lowest voltage and the highest temperature.
    at = {name: conditions(libraries[name]) for name in names}
    volts, celsius = at[args.judge]
    if any(other[0] < volts or other[1] > celsius for other in at.values()):
        raise SystemExit(f'idle_power: the judged corner {args.judge} ({volts:g} V, {celsius:g} C) '
                         f'is not the slowest of {", ".join(f"{name} {v:g} V {c:g} C" for name, (v, c) in at.items())}')

    # figures
    windows = f"{window(args.idle_window, 'idle')}, {window(args.full_window, 'workload')}"
    lines = [f'basis: {args.basis}; testbench {windows}']
    figures = []
    shares = {}
    for name, idle_path, full_path in args.corner:
        idle_groups = read_groups(idle_path)
        full_groups = read_groups(full_path)
        idle = cell_power(idle_groups)
        full = cell_power(full_groups)
        if idle < 0 or full <= 0:
            raise SystemExit(f'idle_power: at {name}, idle {idle * 1e3:.3f} mW and full load {full * 1e3:.3f} mW')
        shares[name] = share = 100.0 * idle / full
        condition = f'{at[name][0]:g} V, {at[name][1]:g} C'
        limit = f'limit {args.limit:g} %' if name == args.judge else 'no limit'
        lines.append(f'standard-cell power at {name} ({condition}): idle {idle * 1e3:.3f} mW, full load {full * 1e3:.3f} mW, '
                     f'idle {share:.1f} % of full load')
        lines.append(f'basis at {name}: Liberty {" and ".join(libraries[name])}; parasitics {parasitics[name]}')
        lines.append(breakdown(f'{name} idle', idle_groups))
        lines.append(breakdown(f'{name} full load', full_groups))
        figures += [f'FIGURE idle_cell_power_mw_{name} {idle * 1e3:.3f} ({condition})',
                    f'FIGURE full_cell_power_mw_{name} {full * 1e3:.3f} ({condition})',
                    f'FIGURE idle_power_pct_{name} {share:.1f} ({condition}; {limit})']
    print('\n'.join(lines + figures))

    share = shares[args.judge]
    if share > args.limit:
        print(f'FAIL idle power at {args.judge} is {share:.1f} % of full load, over {args.limit:g} %')
        return 1
    print(f'PASS idle power at {args.judge} is {share:.1f} % of full load, within {args.limit:g} %')
    return 0


if __name__ == '__main__':
    sys.exit(main())
