#!/usr/bin/env python3
"""Count the instances of banned cells in a flat gate-level netlist."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--ban', action='append', required=True)
    parser.add_argument('--level', required=True)
    args = parser.parse_args()

    cells = Counter()
    try:
        with open(args.netlist) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    cells[match.group(1)] += 1
    except OSError as error:
        raise SystemExit(f'banned_cells: {error}')
    if sum(cells.values()) == 0:
        raise SystemExit(f'banned_cells: no instance found in {args.netlist}')

    found = {cell: cells[cell] for cell in args.ban if cells[cell]}
    total = sum(found.values())
    print(f'{args.level}: {sum(cells.values())} instances in {args.netlist}')
    for cell in args.ban:
        print(f'  {cell:24s} {cells[cell]:6d}')
    print(f'FIGURE {args.level}_banned_cells {total}')
    if total:
        print(f'FAIL {args.level}: {total} banned instances')
        return 1
    print(f'PASS {args.level}: no banned instance')
    return 0


if __name__ == '__main__':
    sys.exit(main())
