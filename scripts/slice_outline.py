#!/usr/bin/env python3
"""Size the vbf_slice outline from its synthesized netlist.

The width follows from the banks: two rotated banks side by side with the
logic column between them. The height is then chosen so that the standard
cells, with every flop counted as its scan twin, fill the target share of the
core area that is left once the banks and their keep-outs are taken out.
"""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def lef_size(path, macro):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ['MACRO', macro]:
                inside = True
            elif inside and words[:1] == ['SIZE']:
                return float(words[1]), float(words[3])
    raise SystemExit(f'slice_outline: no SIZE for {macro} in {path}')


def netlist_cells(path):
    counts = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\($')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip())
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'inout'):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-lef', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--utilization', type=float, default=52.0, help='target in percent')
    parser.add_argument('--scan-extra', type=float, default=14.5)
    parser.add_argument('--column', type=float, default=325.0)
    parser.add_argument('--halo', type=float, default=10.0)
    parser.add_argument('--pin-band', type=float, default=2 * ROW_HEIGHT)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = netlist_cells(args.netlist)
    bank_length, bank_depth = lef_size(args.macro_lef, args.macro)

    banks = counts.pop(args.macro, 0)
    if banks != 4:
        sys.exit(f'slice_outline: expected 4 banks, found {banks}')
    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        sys.exit(f'slice_outline: no area for {", ".join(missing)}')

    cell_area = sum(areas[cell] * number for cell, number in counts.items())
    flops = sum(number for cell, number in counts.items() if re.match(r'sg13g2_dfrbp', cell))
    scan_area = cell_area + flops * args.scan_extra
    free_area = scan_area / (args.utilization / 100.0)

    # Rotated banks: depth across, length along the slice. Each side holds a
    # stack of two, kept out as one block with its keep-out ring.
    side_width = bank_depth + args.halo
    stack_height = 2 * bank_length + 3 * args.halo
    width = snap_up(2 * bank_depth + args.column, SITE_WIDTH)
    column = width - 2 * bank_depth
    blocked = 2 * side_width * stack_height
    height = snap_up((free_area + blocked) / width, ROW_HEIGHT)
    if height < stack_height + ROW_HEIGHT * 10:
        height = snap_up(stack_height + ROW_HEIGHT * 10, ROW_HEIGHT)
    left = width * height - blocked
    utilization = scan_area / left

    with open(args.tcl, 'w') as handle:
        handle.write(f'set die_width {width:.2f}\n')
        handle.write(f'set die_height {height + args.pin_band:.2f}\n')
        handle.write(f'set core_height {height:.2f}\n')
        handle.write(f'set bank_halo {args.halo:.2f}\n')

    rows = [
        ('standard-cell area from synthesis', f'{cell_area:.1f} um2'),
        ('flops to be swapped for scan', f'{flops}'),
        ('area added per scan flop', f'{args.scan_extra} um2'),
        ('standard-cell area with scan', f'{scan_area:.1f} um2'),
        ('target utilization', f'{args.utilization:.1f} %'),
        ('bank size (rotated)', f'{bank_depth:.2f} x {bank_length:.2f} um'),
        ('bank keep-out', f'{args.halo:.1f} um'),
        ('logic column', f'{column:.2f} um'),
        ('blocked by banks and keep-outs', f'{blocked:.1f} um2'),
        ('core', f'{width:.2f} x {height:.2f} um'),
        ('pin band above the core', f'{args.pin_band:.2f} um'),
        ('outline', f'{width:.2f} x {height + args.pin_band:.2f} um'),
        ('south band below the keep-outs', f'{height - stack_height:.2f} um'),
        ('area left to standard cells', f'{left:.1f} um2'),
        ('utilization with scan', f'{utilization * 100:.2f} %'),
    ]
    with open(args.report, 'w') as handle:
        for name, value in rows:
            handle.write(f'{name:<34} {value}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
