#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires.

The equivalence check compares the design without its scan outputs, which
the RTL ties low and the layout stitches to the chains.
"""

import re
import sys


def main():
    netlist, *ports = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()
    open_at = text.index('(', text.index('module'))
    close_at = text.index(');', open_at)
    names = [name.strip() for name in text[open_at + 1:close_at].split(',')]
    body = text[close_at:]
    for port in ports:
        if port not in names:
            sys.exit(f'drop_ports: {port} is not in the port list of {netlist}')
        names.remove(port)
        body, count = re.subn(rf'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)', r'\1wire\2', body, flags=re.M)
        if count != 1:
            sys.exit(f'drop_ports: no output declaration of {port} in {netlist}')
    header = text[:open_at + 1] + ',\n    '.join(names)
    sys.stdout.write(header + body)


if __name__ == '__main__':
    main()
