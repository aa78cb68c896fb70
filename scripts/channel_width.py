#!/usr/bin/env python3
"""Plain channels between neighbouring slices of a placed or routed top."""

import argparse
import sys

from layout_files import placed_box, read_def, read_lef

SKIPPED = ('sg13g2_fill_', 'sg13g2_decap_')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--block', default='vbf_slice')
    parser.add_argument('--count', type=int, default=4)
    parser.add_argument('--limit', type=float, required=True, help='widest channel in um')
    args = parser.parse_args()

    design = read_def(args.def_file)
    macros = read_lef(args.lef)
    slices = sorted((placed_box(component, macros[component.master])
                     for component in design.components.values() if component.master == args.block))
    if len(slices) != args.count:
        raise SystemExit(f'channel_width: {len(slices)} instances of {args.block}, {args.count} expected')

    # A channel is the gap between two neighbours over the height they share,
    # and a plain one holds no standard cell.
    failed = False
    widest = 0.0
    for west, east in zip(slices, slices[1:]):
        channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        width = channel[2] - channel[0]
        cells = 0
        for component in design.components.values():
            macro = macros.get(component.master)
            if macro is None or not macro.cls.startswith('CORE') or component.master.startswith(SKIPPED):
                continue
            box = placed_box(component, macro)
            if box[0] < channel[2] and box[2] > channel[0] and box[1] < channel[3] and box[3] > channel[1]:
                cells += 1
        print(f'channel at x {channel[0]:.2f} to {channel[2]:.2f} um: {width:.2f} um wide, {cells} cells inside')
        widest = max(widest, width)
        if width > args.limit or width < 0:
            print(f'FAIL channel of {width:.2f} um, limit {args.limit:.0f} um')
            failed = True
        if cells:
            print(f'FAIL {cells} standard cells in a channel')
            failed = True
    print(f'FIGURE slice_channel_um {widest:.2f}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
