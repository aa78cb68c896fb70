#!/usr/bin/env python3
"""Registers whose next state differs, from eqcheck's report of two netlists.

Prints one register instance a line. Fails unless the report is a complete
NOT-EQUIVALENT verdict whose every difference is a register's data point.
"""

import json
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit('usage: differences.py REPORT_JSON')
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    if report.get('verdict') != 'NOT-EQUIVALENT':
        raise SystemExit(f"differences: verdict {report.get('verdict')}, expected NOT-EQUIVALENT")
    comparison = report.get('comparison', {})
    if comparison.get('differences_truncated', True):
        raise SystemExit('differences: the list of differences is truncated')
    registers = []
    for difference in comparison.get('differences', []):
        golden = difference.get('golden', '')
        candidate = difference.get('candidate', '')
        if golden != candidate or not golden.endswith(':data'):
            raise SystemExit(f'differences: not a register data point: {golden} / {candidate}')
        registers.append(golden[:-len(':data')])
    if not registers or len(registers) != comparison.get('differences_found'):
        raise SystemExit('differences: the differences could not all be read')
    print('\n'.join(sorted(set(registers))))


if __name__ == '__main__':
    main()
