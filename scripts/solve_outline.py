#!/usr/bin/env python3
"""Solve the slice outline and the 2:1 die from both levels' synthesized areas.

The slice's width and height are the unknowns. The slice must leave the
target utilization to its cells beside its four rotated banks, and the top,
whose die is exactly twice as wide as tall and as wide as the row of four
slices, must leave the same utilization in the band above the slices.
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
    sys.exit(f'solve_outline: no SIZE for {macro} in {path}')


def tcl_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set\s+(\w+)\s+([-0-9.]+)\s*$', line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def netlist_area(path, areas, skipped, scan_extra):
    """Standard-cell area of a netlist, with each flop counted as its scan twin."""
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(')
    area = 0.0
    flops = 0
    missing = set()
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                continue
            cell = match.group(1)
            if cell in skipped:
                continue
            if cell not in areas:
                missing.add(cell)
                continue
            area += areas[cell]
            if re.match(r'sg13g2_dfrbpq?_', cell):
                flops += 1
    if missing:
        sys.exit(f'solve_outline: no area for {", ".join(sorted(missing))} in {path}')
    return area + flops * scan_extra, flops


def snap(value, step, up=True):
    steps = value / step
    return (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * step


class Outline:
    def __init__(self, args, settings, bank):
        self.args = args
        self.s = settings
        self.bank_width, self.bank_height = bank
        self.u = settings['target_utilization']

    def slice_blocked(self):
        # two stacks of two banks turned by 90 degrees, each with its keep-out
        halo = self.args.slice_keep_out
        return 2 * (self.bank_height + halo) * (2 * self.bank_width + 3 * halo)

    def slice_height(self, width, slice_area):
        return self.args.pin_band + (slice_area / self.u + self.slice_blocked()) / width

    def die_height(self, width):
        s = self.s
        row = 4 * width + 3 * s['slice_gap']
        return (row + 2 * (s['core_margin_x'] + s['slice_halo'])) / 2

    def top_rows(self, die_height, slice_height):
        s = self.s
        core_width = 2 * die_height - 2 * s['core_margin_x']
        band = die_height - 2 * s['core_margin_y'] - slice_height - s['slice_halo']
        banks = 2 * (2 * self.bank_width + s['bank_spacing'] + s['bank_halo']) \
            * (self.bank_height + ROW_HEIGHT + s['bank_halo'])
        return core_width * band - banks, band

    def slice_rows(self, width, height):
        return width * (height - self.args.pin_band) - self.slice_blocked()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--slice-netlist')
    parser.add_argument('--top-netlist')
    parser.add_argument('--slice-area', type=float, help='slice cell area in um2 with scan, instead of a netlist')
    parser.add_argument('--top-area', type=float, help='top cell area in um2 with scan, instead of a netlist')
    parser.add_argument('--liberty')
    parser.add_argument('--bank-lef', required=True)
    parser.add_argument('--bank', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--slice-keep-out', type=float, default=10.0)
    parser.add_argument('--pin-band', type=float, default=2 * ROW_HEIGHT)
    parser.add_argument('--least-column', type=float, default=250.0)
    parser.add_argument('--least-band-rows', type=int, default=10)
    args = parser.parse_args()

    settings = tcl_settings(args.settings)
    bank = lef_size(args.bank_lef, args.bank)
    outline = Outline(args, settings, bank)
    scan_extra = settings['scan_flop_extra']

    rows = []
    if args.slice_area is None or args.top_area is None:
        if not (args.liberty and args.slice_netlist and args.top_netlist):
            sys.exit('solve_outline: give both netlists and the Liberty, or both areas')
        areas = liberty_areas(args.liberty)
        skipped = {args.bank, 'vbf_slice'}
        slice_area, slice_flops = netlist_area(args.slice_netlist, areas, skipped, scan_extra)
        top_area, top_flops = netlist_area(args.top_netlist, areas, skipped, scan_extra)
        rows.append(('slice flops', f'{slice_flops}'))
        rows.append(('top flops', f'{top_flops}'))
    else:
        slice_area, top_area = args.slice_area, args.top_area
    rows.append(('slice cell area with scan', f'{slice_area:.0f} um2'))
    rows.append(('top cell area with scan', f'{top_area:.0f} um2'))
    rows.append(('target utilization', f'{outline.u * 100:.0f} %'))

    # For each die height on the grid, the top's equation gives the slice
    # height (the band above the slices takes what the top needs) and the
    # slice's equation then gives its width. The first die whose row of
    # slices fits its width is the answer; what is left of the width goes to
    # the channels at both ends of the row.
    s = settings
    least_width = 2 * outline.bank_height + args.least_column
    least_height = 2 * outline.bank_width + 3 * args.slice_keep_out + args.pin_band \
        + args.least_band_rows * ROW_HEIGHT
    step = 4 * ROW_HEIGHT
    die_height = snap(least_height + 2 * s['core_margin_y'] + s['slice_halo'] + outline.bank_height, step)
    solved = False
    best = None
    while die_height < 5000:
        free_full, band_full = outline.top_rows(die_height, 0.0)
        band = (top_area / outline.u - free_full) / (2 * die_height - 2 * s['core_margin_x']) + band_full
        height = round((band_full - band) / ROW_HEIGHT) * ROW_HEIGHT
        if height >= least_height:
            width = snap((slice_area / outline.u + outline.slice_blocked()) / (height - args.pin_band), SITE_WIDTH)
            clamped = width < least_width
            width = max(width, snap(least_width, SITE_WIDTH))
            fits = 4 * width + 3 * s['slice_gap'] + 2 * (s['core_margin_x'] + s['slice_halo']) <= 2 * die_height
            if best is None:
                best = (die_height, width, height)
            if fits:
                solved = not clamped
                best = (die_height, width, height)
                break
        die_height += step
    if best is None:
        sys.exit('solve_outline: no die up to 5 mm tall holds the slices')
    die_height, width, height = best
    top_free, band = outline.top_rows(die_height, height)
    slice_free = outline.slice_rows(width, height)

    rows += [
        ('solution', 'exact' if solved else 'none with this slice shape, nearest shown'),
        ('slice outline', f'{width:.2f} x {height:.2f} um'),
        ('slice logic column', f'{width - 2 * outline.bank_height:.2f} um'),
        ('slice utilization', f'{100 * slice_area / slice_free:.1f} %'),
        ('die', f'{2 * die_height:.2f} x {die_height:.2f} um'),
        ('top band above the slices', f'{band:.1f} um'),
        ('top area left to cells', f'{top_free:.0f} um2'),
        ('top utilization', f'{100 * top_area / top_free:.1f} %'),
    ]
    for name, value in rows:
        print(f'{name:<28} {value}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
