"""Fan-in cones of changed registers in a synthesized netlist, for a functional ECO.

The cone of a register's D pin is traced back through combinational cells
until a net that the routed database already holds under a name that both
netlists share: a register's output, a port, a macro's output, or the D net
of a register whose next-state function is unchanged. Gate and net names
differ between the netlists; register, port and macro names do not.
"""

import argparse
import fnmatch
import json
import random
import re
import sys

from netlist import OUTPUT_PINS, net_loads, read_netlists

SEQUENTIAL = re.compile(r'^sg13g2_(s?dfrbp|dllrq|dlhq|dlhr|slgcp|lgcp|sdfbbp|dfrbpq|sdfrbpq|dlygate)')
CONSTANTS = {"1'b0", "1'b1"}


PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


def liberty_cells(paths):
    """Area and, for single-output combinational cells, the output function."""
    areas = {}
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return areas, functions


def evaluate(function, values):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', lambda match: f'values["{match.group(1)}"]', expression)
    return eval(expression, {'values': values}) & MASK


class Simulator:
    """Random-pattern signatures of nets, with register outputs, ports and
    macro outputs as shared inputs keyed by their names."""

    def __init__(self, module, functions, seed):
        self.module = module
        self.functions = functions
        self.random = random.Random(seed)
        self.inputs = {}
        self.drivers = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                if len(bits) == 1 and is_standard(instance.master) and pin in OUTPUT_PINS:
                    self.drivers[bits[0]] = (instance, pin)
        self.ports = set()
        for port in module.ports:
            if module.directions.get(port) == 'input':
                self.ports.update(module.bits(port))
        self.cache = {}

    def source(self, key, shared):
        if key not in shared:
            shared[key] = self.random.getrandbits(PATTERNS)
        return shared[key]

    def signature(self, net, shared):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.cache[current] = MASK if current.endswith('1') else 0
                stack.pop()
                continue
            if current in self.ports:
                self.cache[current] = self.source(('port', current), shared)
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.cache[current] = self.source(('macro', current), shared)
                stack.pop()
                continue
            instance, output = driver
            if SEQUENTIAL.match(instance.master):
                base = self.source(('register', instance.name), shared)
                self.cache[current] = (~base & MASK) if output.endswith('_N') else base
                stack.pop()
                continue
            function = self.functions.get(instance.master, {}).get(output)
            if function is None:
                raise SystemExit(f'eco_cone: no function for {instance.master} pin {output}')
            missing = [bits[0] for pin, bits in instance.pins.items() if pin != output and bits[0] not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.cache[bits[0]] for pin, bits in instance.pins.items() if pin != output}
            self.cache[current] = evaluate(function, values)
            stack.pop()
        return self.cache[net]


def is_standard(master):
    return master.startswith('sg13g2_')


def trace(module, registers, areas, reuse=None):
    drivers = {}
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            if len(bits) != 1:
                continue
            if is_standard(instance.master) and pin in OUTPUT_PINS:
                drivers[bits[0]] = (instance, pin)
    inputs = set()
    for port in module.ports:
        if module.directions.get(port) == 'input':
            inputs.update(module.bits(port))

    # macro outputs: nets on a macro pin that no cell or port drives
    macro_pins = {}
    for instance in module.instances.values():
        if is_standard(instance.master):
            continue
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                index = len(bits) - 1 - position
                if bit not in drivers and bit not in inputs and bit not in CONSTANTS:
                    macro_pins.setdefault(bit, (instance.name, f'{pin}[{index}]' if len(bits) > 1 else pin))

    # D nets of the registers that stay
    kept_d = {}
    for instance in module.instances.values():
        if SEQUENTIAL.match(instance.master) and instance.name not in registers and 'D' in instance.pins:
            kept_d.setdefault(instance.pins['D'][0], instance.name)

    cells = {}
    boundary = {}
    roots = []
    for register in registers:
        instance = module.instances.get(register)
        if instance is None:
            sys.exit(f'eco_cone: register {register} is not in the netlist')
        root = instance.pins['D'][0]
        roots.append({'register': register, 'pin': 'D', 'net': root})
        pending = [root]
        while pending:
            net = pending.pop()
            if net in boundary or net in cells:
                continue
            if net in CONSTANTS:
                boundary[net] = {'kind': 'constant', 'value': int(net[-1])}
                continue
            if net in inputs:
                boundary[net] = {'kind': 'port', 'name': net}
                continue
            driver = drivers.get(net)
            if driver is not None and SEQUENTIAL.match(driver[0].master):
                boundary[net] = {'kind': 'register', 'instance': driver[0].name, 'pin': driver[1]}
                continue
            if reuse is not None and net != root:
                routed_net = reuse.take(net)
                if routed_net is not None:
                    boundary[net] = {'kind': 'net', 'name': routed_net}
                    continue
            if net in kept_d and net != root:
                boundary[net] = {'kind': 'register', 'instance': kept_d[net], 'pin': 'D'}
                continue
            if driver is None:
                if net in macro_pins:
                    boundary[net] = {'kind': 'macro', 'instance': macro_pins[net][0], 'pin': macro_pins[net][1]}
                    continue
                sys.exit(f'eco_cone: net {net} has no driver')
            cell, output = driver
            cells[net] = cell
            for pin, bits in cell.pins.items():
                if pin != output:
                    pending.extend(bits)

    listed = []
    for net, cell in sorted(cells.items(), key=lambda item: item[1].name):
        if cell.master not in areas:
            sys.exit(f'eco_cone: no area for {cell.master}')
        listed.append({'name': cell.name, 'master': cell.master, 'area': areas[cell.master],
                       'pins': {pin: bits[0] for pin, bits in cell.pins.items()}})
    return {'registers': roots, 'cells': listed, 'boundary': boundary,
            'area': round(sum(cell['area'] for cell in listed), 3)}


class Reuse:
    """Routed nets of the same function as nets of the new cones. A routed
    net is taken only while its loads, with the cone's pins that it gains,
    stay within the fanout limit; the least loaded one is taken first."""

    def __init__(self, candidates, loads, taps, limit):
        self.candidates = candidates
        self.loads = loads
        self.taps = taps
        self.limit = limit
        self.taken = {}

    def take(self, net):
        if net in self.taken:
            return self.taken[net]
        gained = self.taps.get(net, 1)
        for routed_net in sorted(self.candidates.get(net, []), key=lambda name: (self.loads.get(name, 0), name)):
            if self.loads.get(routed_net, 0) + gained <= self.limit:
                self.loads[routed_net] = self.loads.get(routed_net, 0) + gained
                self.taken[net] = routed_net
                return routed_net
        return None


def matching_nets(module, registers, routed, patterns, functions, areas, seed, limit):
    """Nets of the new cones with nets of the same signature in the routed
    netlist's cones of the given registers. The old cones of the changed
    registers are offered first, since their cells are removed unless used."""
    shared = {}
    new = Simulator(module, functions, seed)
    old = Simulator(routed, functions, seed)
    old.random = new.random
    full = trace(module, registers, areas)
    offered = {}
    chosen = sorted(name for name in routed.instances
                    if SEQUENTIAL.match(routed.instances[name].master)
                    and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    old_cone_cells = set()
    for name in chosen:
        cone = trace(routed, [name], areas)
        if name in registers:
            old_cone_cells.update(cell['name'] for cell in cone['cells'])
        for cell in cone['cells']:
            for pin, net in cell['pins'].items():
                if pin in OUTPUT_PINS:
                    signature = old.signature(net, shared)
                    if signature not in (0, MASK):
                        offered.setdefault(signature, set()).add(net)

    # loads of each routed net, less those of the old cones' cells, which go
    # unless a tap keeps them
    loads = {}
    for net, readers in net_loads(routed).items():
        loads[net] = sum(1 for instance, pin, bit in readers if instance.name not in old_cone_cells)
    cone_cells = {cell['name'] for cell in full['cells']}
    taps = {}
    for net, readers in net_loads(module).items():
        taps[net] = sum(1 for instance, pin, bit in readers if instance.name in cone_cells)

    candidates = {}
    for cell in full['cells']:
        for pin, net in cell['pins'].items():
            if pin in OUTPUT_PINS:
                signature = new.signature(net, shared)
                if signature in offered:
                    candidates[net] = sorted(offered[signature])
    return Reuse(candidates, loads, taps, limit)


def braced(text):
    if any(character in text for character in '{}\\'):
        sys.exit(f'eco_cone: name {text} cannot be written to Tcl')
    return '{' + text + '}'


def write_tcl(cone, path):
    with open(path, 'w') as handle:
        handle.write('# written by scripts/eco_cone.py\n')
        for root in cone['registers']:
            handle.write(f"cone_register {braced(root['register'])} {root['pin']} {braced(root['net'])}\n")
        for net, entry in sorted(cone['boundary'].items()):
            fields = ' '.join(f'{key} {braced(str(value))}' for key, value in sorted(entry.items()))
            handle.write(f'cone_boundary {braced(net)} {{{fields}}}\n')
        for cell in cone['cells']:
            pins = ' '.join(f'{pin} {braced(net)}' for pin, net in sorted(cell['pins'].items()))
            handle.write(f"cone_cell {braced(cell['name'])} {cell['master']} {{{pins}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='vbf_top')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--register', action='append', default=[])
    parser.add_argument('--register-file', help='changed registers, one a line')
    parser.add_argument('--reuse-netlist', help='netlist of the routed database, whose nets of equal function are tapped')
    parser.add_argument('--reuse-cone', action='append', default=[],
                        help='registers (glob) of the routed netlist whose D cones offer nets for reuse')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--max-fanout', type=int, default=8, help='the loads that a tapped routed net may have')
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl', help='the cone again as Tcl commands, for the layout script')
    args = parser.parse_args()

    registers = list(args.register)
    if args.register_file:
        with open(args.register_file) as handle:
            registers += [line.strip() for line in handle if line.strip()]
    if not registers:
        sys.exit('eco_cone: no changed register given')

    modules = read_netlists([args.netlist])
    if args.top not in modules:
        sys.exit(f'eco_cone: no module {args.top} in {args.netlist}')
    areas, functions = liberty_cells(args.liberty)
    module = modules[args.top]
    registers = sorted(set(registers))
    reuse = None
    if args.reuse_netlist:
        reuse = matching_nets(module, registers, read_netlists([args.reuse_netlist])[args.top],
                              args.reuse_cone, functions, areas, args.seed, args.max_fanout)
    cone = trace(module, registers, areas, reuse)
    with open(args.out, 'w') as handle:
        json.dump(cone, handle, indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(cone, args.tcl)
    kinds = {}
    for entry in cone['boundary'].values():
        kinds[entry['kind']] = kinds.get(entry['kind'], 0) + 1
    print(f"cone of {', '.join(sorted(set(registers)))}: {len(cone['cells'])} cells, "
          f"{cone['area']:.1f} um2, boundary {kinds}")


if __name__ == '__main__':
    main()
