#!/usr/bin/env python3
"""Boundary slack of the frozen layouts under the kit update's wire capacitance, against sign-off's parasitics."""

import argparse
import json
import sys
from pathlib import Path

from flat_timing_summary import SummaryError, read_tables, rst_table, signoff_run

VIEWS = ['flat', 'slice', 'top']
CLASSES = ['fe', 'broadcast', 'sum', 'overall']
WORST = 10


def slack_of(rows, key):
    row = rows.get(key)
    if row is None:
        raise SummaryError(f'{" ".join(key)}: not in the tables')
    try:
        return float(row['slack_ns'])
    except ValueError:
        raise SummaryError(f'{" ".join(key)}: slack {row["slack_ns"]!r}') from None


def worst_list(rows, view):
    found = []
    for rank in range(1, WORST + 1):
        row = rows.get((view, 'func', 'slow', f'worst{rank}', 'max'))
        if row is None:
            break
        found.append({'slack_ns': float(row['slack_ns']), 'startpoint': row['startpoint'], 'endpoint': row['endpoint']})
    if not found:
        raise SummaryError(f'{view} func slow: no worst setup endpoints in the tables')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--frozen', required=True, help='folder of the flat timing tables')
    parser.add_argument('--preview', required=True, help='folder of the preview tables')
    parser.add_argument('--signoff', required=True, help='sign-off folder that the frozen tables were timed from')
    parser.add_argument('--basis', required=True)
    parser.add_argument('--json')
    parser.add_argument('--rst')
    args = parser.parse_args()

    try:
        # The frozen tables must come from the sign-off runs that are there now.
        frozen_runs = json.loads((Path(args.frozen) / 'summary.json').read_text())['signoff_runs']
        for level, run in frozen_runs.items():
            now = signoff_run(args.signoff, level)
            if (now['final_def_sha256'], now['written_utc']) != (run['final_def_sha256'], run['written_utc']):
                raise SummaryError(f'the flat timing tables are older than the sign-off run of {level}: '
                                   'run make check-flat-timing again')
        names = [f'{view}_func_{corner}.tsv' for view in VIEWS for corner in ('slow', 'fast')]
        frozen = read_tables([Path(args.frozen) / name for name in names])
        preview = read_tables([Path(args.preview) / name for name in names])
        figures = {}
        table = []
        for view in VIEWS:
            for name in CLASSES:
                setup = [slack_of(rows, (view, 'func', 'slow', name, 'max')) for rows in (frozen, preview)]
                hold = [slack_of(rows, (view, 'func', 'fast', name, 'min')) for rows in (frozen, preview)]
                figures[f'{view}/{name}'] = {'setup_slow_frozen_ns': setup[0], 'setup_slow_preview_ns': setup[1],
                                             'hold_fast_frozen_ns': hold[0], 'hold_fast_preview_ns': hold[1]}
                table.append([view, name, f'{setup[0]:+.3f}', f'{setup[1]:+.3f}', f'{setup[1] - setup[0]:+.3f}',
                              f'{hold[0]:+.3f}', f'{hold[1]:+.3f}', f'{hold[1] - hold[0]:+.3f}'])
                print(f'FIGURE preview_{view}_{name}_setup_slow_ns {setup[1]:.3f}')
                print(f'FIGURE preview_{view}_{name}_hold_fast_ns {hold[1]:.3f}')
        worst = {view: {'frozen': worst_list(frozen, view), 'preview': worst_list(preview, view)}
                 for view in ('top', 'flat')}
    except (SummaryError, OSError, ValueError, KeyError) as error:
        print(f'cap_preview: {error}', file=sys.stderr)
        print('RESULT fail')
        return 1

    print(f'basis: {args.basis}')
    if args.json:
        summary = {'basis': args.basis, 'mode': 'func', 'classes': figures, 'worst_setup_slow': worst}
        Path(args.json).write_text(json.dumps(summary, indent=1) + '\n')
    if args.rst:
        header = ['View', 'Class', 'setup frozen', 'setup preview', 'change', 'hold frozen', 'hold preview', 'change']
        text = 'Slow setup and fast hold, func (ns)\n\n' + rst_table(header, table)
        for view in ('top', 'flat'):
            rows = [[f'{entry["slack_ns"]:+.3f}', entry['startpoint'], entry['endpoint']]
                    for entry in worst[view]['preview']]
            text += f'\nWorst setup endpoints, {view}, slow, preview (ns)\n\n'
            text += rst_table(['Slack', 'Startpoint', 'Endpoint'], rows)
        Path(args.rst).write_text(text)
    print('RESULT done')
    return 0


if __name__ == '__main__':
    sys.exit(main())
