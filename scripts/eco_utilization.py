#!/usr/bin/env python3
"""Standard-cell utilization of an ECO level: the frozen placement plus the cell area that the ECO adds."""

import argparse
import re
import sys
from collections import Counter

from layout_files import read_lef
from utilization import SKIPPED

REPORT_KEYS = {
    'cell area': 'cells',
    'cell_area_um2': 'cells',
    'area left to cells': 'rows',
    'row_area_um2': 'rows',
}
REPORT_LINE = re.compile(r'^([a-z][a-z0-9_ ]*?)\s+(\d+(?:\.\d+)?)(?: (um2|%))?$')


def fail(message):
    raise SystemExit(f'eco_utilization: {message}')


def read_placed(path):
    """Cell and row area from the frozen check's report of a placed level."""
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            fail(f'{path}:{number}: cannot parse {line!r}')
        key = REPORT_KEYS.get(match.group(1))
        if key:
            if key in figures:
                fail(f'{path}:{number}: second {match.group(1)!r}')
            figures[key] = float(match.group(2))
    for key in ('cells', 'rows'):
        if key not in figures:
            fail(f'{path} gives no {key} area')
    if figures['rows'] <= 0:
        fail(f'{path} gives no rows')
    return figures['cells'], figures['rows']


def read_components(path):
    """Instance count of each master in the COMPONENTS section of a DEF."""
    counts = Counter()
    declared = None
    statement = []
    start = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ['COMPONENTS']:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ';':
                        fail(f'{path}:{number}: cannot parse {line.strip()!r}')
                    declared = int(words[1])
                continue
            if words == ['END', 'COMPONENTS']:
                break
            if not words:
                continue
            if not statement:
                start = number
            statement += words
            if statement[-1] != ';':
                continue
            if statement[0] != '-' or '-' in statement[1:] or len(statement) < 4 or statement[2] in ('+', ';'):
                fail(f'{path}:{start}: cannot parse component {" ".join(statement)!r}')
            counts[statement[2]] += 1
            statement = []
        else:
            fail(f'{path} has no complete COMPONENTS section')
    if statement:
        fail(f'{path}:{start}: component without its closing semicolon')
    if sum(counts.values()) != declared:
        fail(f'{path} declares {declared} components and lists {sum(counts.values())}')
    return counts


def read_masters(paths):
    for path in paths:
        try:
            open(path).close()
        except OSError as error:
            fail(f'cannot read {path}: {error.strerror}')
    try:
        return read_lef(paths)
    except (ValueError, IndexError) as error:
        fail(f'cannot parse the LEF {" ".join(paths)}: {error}')


def cell_areas(def_file, lef_files):
    """Count and area of each standard-cell master placed in a layout, fill and tap cells left out."""
    macros = read_masters(lef_files)
    cells = {}
    for master, count in read_components(def_file).items():
        macro = macros.get(master)
        if macro is None:
            fail(f'no LEF master {master} for {def_file} in {" ".join(lef_files)}')
        if macro.width <= 0 or macro.height <= 0:
            fail(f'the LEF master {master} has no size')
        if not macro.cls.startswith('CORE') or macro.cls in ('CORE SPACER', 'CORE WELLTAP'):
            continue
        if master.startswith(SKIPPED):
            continue
        cells[master] = (count, count * macro.width * macro.height)
    return cells


def total(cells):
    return sum(area for _, area in cells.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--placed', required=True, help="the frozen check's report of the placed level")
    parser.add_argument('--frozen-def', required=True)
    parser.add_argument('--frozen-lef', action='append', required=True)
    parser.add_argument('--eco-def', required=True)
    parser.add_argument('--eco-lef', action='append', required=True)
    parser.add_argument('--target', type=float, required=True, help='utilization in percent')
    parser.add_argument('--tolerance', type=float, required=True, help='allowed distance from the target, in points')
    parser.add_argument('--report')
    args = parser.parse_args()

    placed_area, row_area = read_placed(args.placed)
    frozen = cell_areas(args.frozen_def, args.frozen_lef)
    eco = cell_areas(args.eco_def, args.eco_lef)
    added = total(eco) - total(frozen)
    percent = 100.0 * (placed_area + added) / row_area

    lines = [
        f'level                        {args.level}',
        f'frozen placed cell area      {placed_area:12.1f} um2',
        f'rows left to cells           {row_area:12.1f} um2',
        f'frozen placed utilization    {100.0 * placed_area / row_area:12.2f} %',
        f'frozen final cell area       {total(frozen):12.1f} um2',
        f'ECO final cell area          {total(eco):12.1f} um2',
        f'area added by the ECO        {added:12.1f} um2',
        f'points added by the ECO      {100.0 * added / row_area:12.2f}',
        '',
        f'{"master":28} {"frozen":>8} {"um2":>11} {"ECO":>8} {"um2":>11} {"change um2":>11}',
    ]

    # masters that the ECO changed, largest first
    changes = []
    for master in sorted(set(frozen) | set(eco)):
        before_count, before_area = frozen.get(master, (0, 0.0))
        after_count, after_area = eco.get(master, (0, 0.0))
        if before_count != after_count or abs(after_area - before_area) > 1e-6:
            changes.append((after_area - before_area, master, before_count, before_area, after_count, after_area))
    changes.sort(key=lambda change: (-abs(change[0]), change[1]))
    for change, master, before_count, before_area, after_count, after_area in changes:
        lines.append(f'{master:28} {before_count:8d} {before_area:11.1f} {after_count:8d} {after_area:11.1f} {change:+11.1f}')
    lines.append(f'{"total":28} {sum(count for count, _ in frozen.values()):8d} {total(frozen):11.1f} '
                 f'{sum(count for count, _ in eco.values()):8d} {total(eco):11.1f} {added:+11.1f}')
    lines += [
        '',
        f'ECO utilization              {percent:12.2f} %',
        f'FIGURE {args.level}_eco_utilization_pct {percent:.2f}',
    ]
    off = abs(percent - args.target) > args.tolerance
    verdict = 'FAIL' if off else 'PASS'
    relation = 'more than {} points from' if off else 'within {} points of'
    lines.append(f'{verdict} {args.level} ECO utilization {percent:.2f} % is '
                 f'{relation.format(f"{args.tolerance:g}")} {args.target:g} %')

    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    return 1 if off else 0


if __name__ == '__main__':
    sys.exit(main())
