#!/usr/bin/env python3
"""Area of the cells that hold repair inserted, against all standard cells."""

import argparse
import fnmatch
import sys

from layout_files import read_def, read_lef

SKIPPED = ('sg13g2_fill_', 'sg13g2_decap_')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--name', action='append', required=True, help='instance names that hold repair gives')
    parser.add_argument('--master', action='append', default=[], help='delay cells, counted under any name')
    parser.add_argument('--limit', type=float, required=True, help='percent of the standard-cell area')
    parser.add_argument('--level', required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    macros = read_lef(args.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            raise SystemExit(f'hold_area: no LEF for {component.master}')
        if not macro.cls.startswith('CORE') or macro.cls.startswith('CORE WELLTAP'):
            continue
        if component.master.startswith(SKIPPED):
            continue
        area = macro.width * macro.height
        cell_area += area
        named = any(fnmatch.fnmatchcase(component.name, pattern) for pattern in args.name)
        delay = any(fnmatch.fnmatchcase(component.master, pattern) for pattern in args.master)
        if named or delay:
            hold_area += area
            hold_cells += 1
    if cell_area <= 0:
        raise SystemExit('hold_area: no standard cells')
    share = 100.0 * hold_area / cell_area
    print(f'{args.level}: {hold_cells} hold cells, {hold_area:.1f} of {cell_area:.1f} um2 ({args.def_file})')
    print(f'FIGURE {args.level}_hold_area_pct {share:.2f}')
    if share >= args.limit:
        print(f'FAIL hold cells take {share:.2f} % of the cell area, limit {args.limit} %')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
