#!/usr/bin/env python3
"""Boundary slack of the flat runs against the hold margins, and flat against each level alone."""

import argparse
import csv
import hashlib
import json
import sys
from datetime import datetime, timezone
from pathlib import Path

CLASSES = ['fe', 'broadcast', 'sum', 'overall']
MARGIN_CLASSES = ['fe', 'broadcast', 'sum']
FE_PORTS = {'flat': 772, 'top': 772, 'slice': 193}
COLUMNS = ['view', 'mode', 'corner', 'class', 'side', 'slack_ns', 'paths', 'startpoint', 'endpoint',
           'launch_latency_ns', 'capture_latency_ns']


class SummaryError(Exception):
    pass


def read_tables(paths):
    rows = {}
    for path in paths:
        with open(path) as handle:
            reader = csv.reader(handle, delimiter='\t')
            header = next(reader, None)
            if header != COLUMNS:
                raise SummaryError(f'{path}: unexpected header {header}')
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(COLUMNS):
                    raise SummaryError(f'{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}')
                row = dict(zip(COLUMNS, fields))
                key = (row['view'], row['mode'], row['corner'], row['class'], row['side'])
                if key in rows:
                    raise SummaryError(f'{path}:{number}: {" ".join(key)} appears twice')
                rows[key] = row
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SummaryError(f'{where}: {text!r} is not a number') from None


def signoff_run(folder, level):
    report_path = Path(folder) / level / 'report.json'
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise SummaryError(f'{report_path}: {error}') from None
    moved = []
    for name, digest in report.get('inputs', {}).items():
        if not name.startswith('build/'):
            continue
        path = Path(name)
        current = hashlib.sha256(path.read_bytes()).hexdigest() if path.exists() else 'missing'
        if current != digest:
            moved.append(name)
    layout = next((digest for name, digest in report.get('inputs', {}).items() if name.endswith('final.def')), '')
    return {'verdict': report.get('verdict'), 'version': report.get('version'),
            'written_utc': datetime.fromtimestamp(report_path.stat().st_mtime, timezone.utc).strftime('%Y-%m-%d %H:%M'), 'final_def_sha256': layout,
            'changed_since': sorted(moved)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('tables', nargs='+')
    parser.add_argument('--views', default='flat slice top')
    parser.add_argument('--modes', default='func idle shift')
    parser.add_argument('--corners', default='slow fast')
    parser.add_argument('--margin', action='append', default=[], help='CLASS=NS, least flat hold slack')
    parser.add_argument('--signoff', help='sign-off folder, for the runs that the parasitics came from')
    parser.add_argument('--levels', default='vbf_slice vbf_top', help='sign-off runs of the slice and the top')
    parser.add_argument('--basis', required=True, help='what the figures rest on')
    parser.add_argument('--json')
    parser.add_argument('--rst')
    args = parser.parse_args()

    try:
        margins = {}
        for item in args.margin:
            name, _, value = item.partition('=')
            if name not in MARGIN_CLASSES:
                raise SummaryError(f'--margin {item}: no class {name}')
            margins[name] = number(value, f'--margin {item}')
        missing_margins = [name for name in MARGIN_CLASSES if name not in margins]
        if missing_margins:
            raise SummaryError(f'no hold margin for {" ".join(missing_margins)}')

        rows = read_tables(args.tables)
        views, modes, corners = args.views.split(), args.modes.split(), args.corners.split()
        failures = []
        slack = {}
        paths = {}
        for view in views:
            for mode in modes:
                for corner in corners:
                    annotation = rows.get((view, mode, corner, 'unannotated', 'count'))
                    if annotation is None:
                        raise SummaryError(f'{view} {mode} {corner}: no count of unannotated nets')
                    if annotation['slack_ns'] != '0':
                        failures.append(f'{view} {mode} {corner}: {annotation["slack_ns"]} loaded nets without parasitics')
                    ports = rows.get((view, mode, corner, 'fe_ports', 'count'))
                    if ports is None:
                        raise SummaryError(f'{view} {mode} {corner}: no fe_ port count')
                    expected, covered = int(ports['slack_ns']), int(ports['paths'])
                    if expected != FE_PORTS[view] or covered != expected:
                        failures.append(f'{view} {mode} {corner}: {covered} of {expected} fe_ ports reach a register, '
                                        f'expected {FE_PORTS[view]}')
                    for name in CLASSES:
                        for side in ('max', 'min'):
                            key = (view, mode, corner, name, side)
                            row = rows.get(key)
                            if row is None:
                                raise SummaryError(f'{" ".join(key)}: not in the tables')
                            if row['slack_ns'] == 'none':
                                failures.append(f'{" ".join(key)}: no path')
                                continue
                            value = number(row['slack_ns'], ' '.join(key))
                            slack[key] = value
                            paths[key] = {
                                'slack_ns': value, 'endpoints': int(row['paths']),
                                'startpoint': row['startpoint'], 'endpoint': row['endpoint'],
                                'launch_latency_ns': number(row['launch_latency_ns'], ' '.join(key)),
                                'capture_latency_ns': number(row['capture_latency_ns'], ' '.join(key))}

        # verdict on the flat runs
        if 'flat' in views:
            for mode in modes:
                for corner in corners:
                    for name in CLASSES:
                        setup = slack.get(('flat', mode, corner, name, 'max'))
                        hold = slack.get(('flat', mode, corner, name, 'min'))
                        if setup is not None and setup < 0:
                            failures.append(f'flat {mode} {corner} {name}: setup slack {setup:.3f} ns')
                        least = margins.get(name, 0.0)
                        if hold is not None and hold < least:
                            failures.append(f'flat {mode} {corner} {name}: hold slack {hold:.3f} ns, '
                                            f'under the margin of {least:.3f} ns')

        # flat against each level alone
        differences = {}
        for level in ('slice', 'top'):
            if level not in views or 'flat' not in views:
                continue
            for mode in modes:
                for corner in corners:
                    for name in MARGIN_CLASSES:
                        for side in ('max', 'min'):
                            flat = slack.get(('flat', mode, corner, name, side))
                            alone = slack.get((level, mode, corner, name, side))
                            if flat is not None and alone is not None:
                                differences[f'{mode}/{corner}/{name}/{side}/{level}'] = round(flat - alone, 4)

        runs = {}
        if args.signoff:
            for level in args.levels.split():
                runs[level] = signoff_run(args.signoff, level)
    except (SummaryError, OSError) as error:
        print(f'flat_timing_summary: {error}', file=sys.stderr)
        print('RESULT fail')
        return 1

    # figures, worst over the modes
    for corner in corners:
        for name in CLASSES:
            for side, label in (('max', 'setup'), ('min', 'hold')):
                values = [slack[key] for key in slack
                          if key[0] == 'flat' and key[2] == corner and key[3] == name and key[4] == side]
                if values:
                    print(f'FIGURE flat_{name}_{label}_{corner}_ns {min(values):.3f}')
    print(f'basis: {args.basis}')
    for level, run in runs.items():
        print(f'sign-off run of {level}: {run["verdict"]}, layout sha256 {run["final_def_sha256"][:12]}')
        if run['changed_since']:
            print(f'NOTE {level}: changed since its sign-off run: {" ".join(run["changed_since"])}')

    summary = {
        'basis': args.basis, 'margins_ns': margins, 'signoff_runs': runs,
        'slack': {'/'.join(key): value for key, value in sorted(slack.items())},
        'paths': {'/'.join(key): value for key, value in sorted(paths.items())},
        'flat_minus_alone_ns': differences, 'failures': failures,
    }
    if args.json:
        Path(args.json).write_text(json.dumps(summary, indent=1) + '\n')
    if args.rst:
        Path(args.rst).write_text(rst_tables(slack, modes, corners, views))

    for failure in failures:
        print(f'FAIL {failure}')
    print('RESULT ' + ('fail' if failures else 'pass'))
    return 1 if failures else 0


def cell(value):
    return '' if value is None else f'{value:+.3f}'


def rst_table(header, rows):
    widths = [max(len(str(line[index])) for line in [header, *rows]) for index in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [' '.join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    lines.append(rule)
    return '\n'.join(lines) + '\n'


def rst_tables(slack, modes, corners, views):
    header = ['Mode', 'Corner'] + [f'{name} {label}' for name in CLASSES for label in ('setup', 'hold')]
    rows = []
    for mode in modes:
        for corner in corners:
            rows.append([mode, corner] + [cell(slack.get(('flat', mode, corner, name, side)))
                                          for name in CLASSES for side in ('max', 'min')])
    text = 'Flat slack (ns)\n\n' + rst_table(header, rows)
    if 'slice' in views and 'top' in views:
        header = ['Mode', 'Corner', 'Class', 'flat hold', 'slice alone', 'top alone', 'flat - slice', 'flat - top']
        rows = []
        for mode in modes:
            for corner in corners:
                for name in MARGIN_CLASSES:
                    flat, alone, top = (slack.get((view, mode, corner, name, 'min')) for view in ('flat', 'slice', 'top'))
                    rows.append([mode, corner, name, cell(flat), cell(alone), cell(top),
                                 cell(None if flat is None or alone is None else flat - alone),
                                 cell(None if flat is None or top is None else flat - top)])
        text += '\nHold slack, flat and alone (ns)\n\n' + rst_table(header, rows)
    return text


if __name__ == '__main__':
    sys.exit(main())
