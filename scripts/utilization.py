#!/usr/bin/env python3
"""Standard-cell utilization of a placed level.

Utilization is the area of the placed standard cells (fill, decap and tap
cells left out) over the area of the placement rows, which the floorplan has
already cut back around macros, partitions and their keep-outs.
"""

import argparse
import sys

from layout_files import read_def, read_lef

SKIPPED = ('sg13g2_fill_', 'sg13g2_decap_')


def utilization(design, macros):
    row_area = 0.0
    for _, _, sites, step in design.rows:
        row_area += sites * step
    site_height = None
    cell_area = 0.0
    cells = 0
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            raise SystemExit(f'utilization: no LEF for {component.master}')
        if not macro.cls.startswith('CORE') or component.master.startswith(SKIPPED):
            continue
        if macro.cls.startswith('CORE WELLTAP'):
            continue
        site_height = macro.height
        cell_area += macro.width * macro.height
        cells += 1
    if site_height is None or not design.rows:
        raise SystemExit('utilization: no placed standard cells or no rows')
    row_area *= site_height
    return cells, cell_area, row_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--target', type=float, help='expected utilization in percent')
    parser.add_argument('--tolerance', type=float, default=4.0, help='allowed distance from the target, in points')
    parser.add_argument('--report')
    args = parser.parse_args()

    design = read_def(args.def_file)
    macros = read_lef(args.lef)
    cells, cell_area, row_area = utilization(design, macros)
    percent = 100.0 * cell_area / row_area
    lines = [
        f'standard cells      {cells}',
        f'cell area           {cell_area:.1f} um2',
        f'area left to cells  {row_area:.1f} um2',
        f'utilization         {percent:.2f} %',
    ]
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    if args.target is not None and abs(percent - args.target) > args.tolerance:
        print(f'FAIL utilization {percent:.2f} % is more than {args.tolerance} points from {args.target} %')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
