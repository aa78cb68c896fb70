#!/usr/bin/env python3
"""Compare the macro places and supply shapes of a layout with its frozen start."""

import argparse
import sys
from collections import Counter


def read(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'macro':
                key = 'macros'
            elif words[0] in ('wire', 'via'):
                key = f'{words[2]} supply'
            else:
                raise SystemExit(f'compare_frozen_layout: {path}: unparsed line: {line.strip()}')
            groups.setdefault(key, Counter())[line.strip()] += 1
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--layer', action='append', required=True, help='a supply layer that must be unchanged')
    parser.add_argument('--macros', type=int, required=True, help='macros the layout must hold')
    args = parser.parse_args()

    start = read(args.start)
    final = read(args.final)
    failed = False
    for key in ['macros'] + [f'{layer} supply' for layer in args.layer]:
        before = start.get(key, Counter())
        after = final.get(key, Counter())
        if not before:
            print(f'FAIL {key}: the start has none')
            failed = True
            continue
        if key == 'macros' and sum(before.values()) != args.macros:
            print(f'FAIL macros: the start has {sum(before.values())}, expected {args.macros}')
            failed = True
        lost = before - after
        gained = after - before
        if lost or gained:
            failed = True
            print(f'FAIL {key}: {sum(lost.values())} of {sum(before.values())} changed or missing, '
                  f'{sum(gained.values())} new')
            for line in sorted(lost)[:3]:
                print(f'  start only: {line}')
            for line in sorted(gained)[:3]:
                print(f'  final only: {line}')
        else:
            print(f'PASS {key}: {sum(before.values())} unchanged')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
