#!/usr/bin/env python3
"""Spare-cell map of a routed level, for metal-only changes."""

import argparse
import sys

from check_spares import SPARE_NAME, read_def


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--level', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file)
    pins_of = {}
    for net in layout.nets.values():
        for inst, pin in net.pins:
            if SPARE_NAME.match(inst):
                pins_of.setdefault(inst, []).append(f'{pin}={net.name}')
    spares = sorted((name for name in layout.components if SPARE_NAME.match(name)),
                    key=lambda name: (SPARE_NAME.match(name).group(1), name))
    if not spares:
        sys.exit(f'spare_map: no spare cell in {args.def_file}')

    with open(args.out, 'w') as out:
        out.write(f'# spare cells of {args.level}, from {args.def_file}; origin in um, open pins left out\n')
        out.write('cluster\tinstance\tmaster\tx_um\ty_um\torient\tconnections\n')
        for name in spares:
            component = layout.components[name]
            out.write('\t'.join([SPARE_NAME.match(name).group(1), name, component.master,
                                 f'{component.x / layout.dbu:.3f}', f'{component.y / layout.dbu:.3f}',
                                 component.orient, ','.join(sorted(pins_of.get(name, [])))]) + '\n')
    print(f'spare_map: {len(spares)} spare cells of {args.level}')


if __name__ == '__main__':
    main()
