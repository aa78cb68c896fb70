#!/usr/bin/env python3
"""Each named input of a partition's netlist must drive exactly one buffer."""

import argparse
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--ports', nargs='+', required=True, help='port bit patterns, * allowed')
    parser.add_argument('--buffer', default='sg13g2_buf_*', help='master pattern of an accepted buffer')
    arguments = parser.parse_args()

    try:
        modules = netlist.read_netlists([arguments.netlist])
    except (OSError, SystemExit, ValueError, IndexError) as error:
        print(f'partition port buffers: cannot read {arguments.netlist}: {error}')
        return 1
    if arguments.top not in modules:
        print(f'partition port buffers: no module {arguments.top} in {arguments.netlist}')
        return 1
    module = modules[arguments.top]
    loads = netlist.net_loads(module)

    patterns = [re.compile(re.escape(pattern).replace(r'\*', '.*') + '$') for pattern in arguments.ports]
    buffer = re.compile(re.escape(arguments.buffer).replace(r'\*', '.*') + '$')

    bits = []
    for port in module.ports:
        if module.directions.get(port) != 'input':
            continue
        bits.extend(bit for bit in module.bits(port)
                    if any(pattern.match(bit) for pattern in patterns))
    if not bits:
        print('partition port buffers: no input matches the given ports')
        return 1

    faults = []
    for bit in bits:
        readers = loads.get(bit, [])
        if len(readers) != 1 or not buffer.match(readers[0][0].master):
            masters = ', '.join(sorted(f'{reader[0].master}/{reader[1]}' for reader in readers)) or 'nothing'
            faults.append(f'{bit}: {masters}')

    for fault in faults[:20]:
        print(f'FAIL {fault}')
    print(f'FIGURE partition_unbuffered_inputs {len(faults)}')
    print(f'{len(bits) - len(faults)} of {len(bits)} inputs drive one buffer and nothing else')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
