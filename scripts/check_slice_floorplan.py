#!/usr/bin/env python3
"""Floorplan and scan check of the placed vbf_slice.

Reads the placed DEF and the LEF views and checks the banks (inside the die,
no overlap, pins facing the logic column, keep-outs, a via on every supply
pin shape), the pin edges of each port group, the signal routing layers and
the stitched scan chains. Every
finding is printed, and the exit code is 1 if there is any.
"""

import argparse
import fnmatch
import re
import sys

from layout_files import placed_box, read_def, read_lef, transform

NORTH_GROUPS = ('vox_', 'cfg_', 'acq_', 'sum_', 'scan_', 'slice_id', 'test_mode', 'core_clk', 'core_rst_n')
SOUTH_GROUPS = ('fe_',)
LAYER_ORDER = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def core_box(design, macros):
    height = min(macro.height for macro in macros.values() if macro.cls.startswith('CORE') and macro.height > 0)
    x1 = min(x for x, _, _, _ in design.rows)
    y1 = min(y for _, y, _, _ in design.rows)
    x2 = max(x + sites * step for x, _, sites, step in design.rows)
    y2 = max(y for _, y, _, _ in design.rows) + height
    return (x1, y1, x2, y2)


def check_banks(design, macros, bank_master, keep_out, findings):
    die = design.die
    core = core_box(design, macros)
    banks = [component for component in design.components.values() if component.master == bank_master]
    if len(banks) != 4:
        findings.append(f'banks: {len(banks)} instances of {bank_master}, 4 expected')
        return []
    macro = macros[bank_master]
    centre = macro.signal_pin_centre()
    boxes = []
    for bank in banks:
        box = placed_box(bank, macro)
        boxes.append((bank, box))
        if bank.status not in ('FIXED', 'FIRM', 'PLACED'):
            findings.append(f'banks: {bank.name} is not placed')
        if not contains(die, box):
            findings.append(f'banks: {bank.name} {box} leaves the die {die}')

        # pins must face the column: east for the west stack, west for the east stack
        pin_x, _ = transform(bank, macro, centre)
        middle = (box[0] + box[2]) / 2
        west_side = middle < (die[0] + die[2]) / 2
        if west_side and not pin_x > box[2] - 0.25 * (box[2] - box[0]):
            findings.append(f'banks: {bank.name} ({bank.orient}) on the west side has its pins away from the column')
        if not west_side and not pin_x < box[0] + 0.25 * (box[2] - box[0]):
            findings.append(f'banks: {bank.name} ({bank.orient}) on the east side has its pins away from the column')

        # keep-out ring, clipped to the core
        wanted = (max(core[0], box[0] - keep_out), max(core[1], box[1] - keep_out),
                  min(core[2], box[2] + keep_out), min(core[3], box[3] + keep_out))
        covered = any(kind == 'PLACEMENT' and contains(rect, wanted, slack=keep_out * 0.5)
                      for kind, rect in design.blockages)
        if not covered:
            findings.append(f'keep-outs: no placement blockage of {keep_out} um around {bank.name}')

    for index, (bank, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if overlaps(box, other_box):
                findings.append(f'banks: {bank.name} overlaps {other.name}')

    west = sum(1 for _, box in boxes if (box[0] + box[2]) / 2 < (die[0] + die[2]) / 2)
    if west != 2:
        findings.append(f'banks: {west} banks on the west side, 2 expected')
    return boxes


def check_bank_supplies(design, macros, bank_master, supply_nets, findings):
    """Every Metal4 supply shape of every bank takes a via of its net."""
    macro = macros[bank_master]
    for bank in design.components.values():
        if bank.master != bank_master:
            continue
        bare = 0
        for pin, rects in macro.supply_rects.items():
            vias = [via for via in design.special_vias.get(supply_nets.get(pin, ''), [])
                    if design.via_layers.get(via[0], ('',))[0] == 'Metal4']
            for rect in rects:
                corner = transform(bank, macro, rect[:2])
                other = transform(bank, macro, rect[2:])
                x1, x2 = sorted((corner[0], other[0]))
                y1, y2 = sorted((corner[1], other[1]))
                if not any(x1 <= x <= x2 and y1 <= y <= y2 for _, x, y in vias):
                    bare += 1
        if bare:
            findings.append(f'grid: {bare} supply pin shapes of {bank.name} have no via')


def check_cells_outside_keep_outs(design, macros, findings):
    rects = [rect for kind, rect in design.blockages if kind == 'PLACEMENT']
    inside = 0
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None or not macro.cls.startswith('CORE'):
            continue
        box = placed_box(component, macro)
        if any(overlaps(box, rect) for rect in rects):
            inside += 1
    if inside:
        findings.append(f'keep-outs: {inside} standard cells inside keep-outs')


def check_pins(design, boxes, findings):
    die = design.die
    west_edge = max(box[2] for _, box in boxes if (box[0] + box[2]) / 2 < (die[0] + die[2]) / 2)
    east_edge = min(box[0] for _, box in boxes if (box[0] + box[2]) / 2 >= (die[0] + die[2]) / 2)
    tolerance = 1.0
    for name, pin in design.pins.items():
        if pin['special']:
            continue
        if pin['x'] is None:
            findings.append(f'pins: {name} is not placed')
            continue
        if name.startswith(SOUTH_GROUPS):
            if abs(pin['y'] - die[1]) > tolerance:
                findings.append(f'pins: {name} is not on the south edge')
        elif name.startswith(NORTH_GROUPS):
            if abs(pin['y'] - die[3]) > tolerance:
                findings.append(f'pins: {name} is not on the north edge')
            elif not west_edge <= pin['x'] <= east_edge:
                findings.append(f'pins: {name} at x = {pin["x"]} is not over the column')
        else:
            findings.append(f'pins: {name} belongs to no port group')


def check_layers(design, layers_report, top_layer, findings):
    limit = LAYER_ORDER.index(top_layer)
    try:
        with open(layers_report) as handle:
            words = handle.read().split()
        highest = words[2]
    except (OSError, IndexError):
        findings.append(f'layers: no routing layer report {layers_report}')
        return
    if LAYER_ORDER.index(highest) > limit:
        findings.append(f'layers: signals may route up to {highest}, above {top_layer}')
    for name, pin in design.pins.items():
        if not pin['special'] and pin['layer'] and LAYER_ORDER.index(pin['layer']) > limit:
            findings.append(f'layers: pin {name} on {pin["layer"]}')
    for layer in design.wire_layers:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
            findings.append(f'layers: signal wires on {layer}')


def scan_loads(net, loads, net_of, design, scan_flops):
    """Scan inputs on a net, also behind the buffers that repair put in."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            if pin == 'SCD' and inst in scan_flops:
                found.append(inst)
            elif pin == 'A' and inst in design.components and design.components[inst].master.startswith('sg13g2_buf'):
                out = net_of.get((inst, 'X'))
                if out:
                    pending.append(out)
    return found


def reaches(net, port, loads, net_of, design):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            if inst == 'PIN' and pin == port:
                return True
            if pin == 'A' and inst in design.components and design.components[inst].master.startswith('sg13g2_buf'):
                out = net_of.get((inst, 'X'))
                if out:
                    pending.append(out)
    return False


def check_scan(design, chains, chain_limit, first_stage_pattern, findings, excluded=()):
    loads = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    components = {name: component for name, component in design.components.items()
                  if not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)}
    scan_flops = {name for name, component in components.items() if component.master.startswith('sg13g2_sdf')}
    plain = [name for name, component in components.items() if re.match(r'sg13g2_dfrbp', component.master)]
    if plain:
        findings.append(f'scan: {len(plain)} flops were not swapped, such as {plain[0]}')

    stitched = set()
    for index in range(chains):
        net = design.pins.get(f'scan_in[{index}]') and f'scan_in[{index}]'
        if net is None or net not in design.nets:
            findings.append(f'scan: no net on scan_in[{index}]')
            continue
        length = 0
        last = None
        while True:
            heads = scan_loads(net, loads, net_of, design, scan_flops)
            if len(heads) != 1:
                break
            last = heads[0]
            if last in stitched:
                findings.append(f'scan: chain {index} loops at {last}')
                break
            stitched.add(last)
            length += 1
            net = net_of.get((last, 'Q'))
            if net is None:
                break
        if length == 0:
            findings.append(f'scan: chain {index} is empty')
            continue
        if length > chain_limit:
            findings.append(f'scan: chain {index} has {length} flops, over {chain_limit}')
        reaches_port = reaches(net, f'scan_out[{index}]', loads, net_of, design)
        if not reaches_port:
            findings.append(f'scan: chain {index} does not reach scan_out[{index}]')
        if last is not None and re.fullmatch(first_stage_pattern, last):
            findings.append(f'scan: chain {index} ends on the synchronizer stage {last}')
        print(f'scan chain {index}: {length} flops')

    missing = len(scan_flops - stitched)
    if missing:
        findings.append(f'scan: {missing} scan flops are on no chain')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--bank', required=True)
    parser.add_argument('--keep-out', type=float, default=10.0)
    parser.add_argument('--layers', required=True, help='report with the signal routing layers')
    parser.add_argument('--top-layer', default='Metal5')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--chain-limit', type=int, default=512)
    parser.add_argument('--first-stage', default=r'.*\.stage1(\[\d+\])?\$.*',
                        help='regular expression for the first stage of a synchronizer')
    parser.add_argument('--exclude', action='append', default=[],
                        help='instance names (glob) that the scan check leaves out, such as spare cells')
    args = parser.parse_args()

    design = read_def(args.def_file)
    macros = read_lef(args.lef)
    findings = []
    boxes = check_banks(design, macros, args.bank, args.keep_out, findings)
    check_bank_supplies(design, macros, args.bank, {'VDD!': 'VDD', 'VDDARRAY!': 'VDD', 'VSS!': 'VSS'}, findings)
    check_cells_outside_keep_outs(design, macros, findings)
    if boxes:
        check_pins(design, boxes, findings)
    check_layers(design, args.layers, args.top_layer, findings)
    check_scan(design, args.chains, args.chain_limit, args.first_stage, findings, args.exclude)

    for finding in findings:
        print(f'FAIL {finding}')
    if findings:
        return 1
    print('floorplan and scan check passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
