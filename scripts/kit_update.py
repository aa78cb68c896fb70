#!/usr/bin/env python3
"""Write the updated kit: cells banned from Liberty and LEF, wire capacitance scaled."""

import argparse
import re
import sys
from pathlib import Path


class KitError(Exception):
    pass


def parse_scales(items):
    scales = {}
    for item in items:
        layers, _, factor = item.partition('=')
        if not factor:
            raise KitError(f'bad --scale {item!r}, expected LAYER[,LAYER...]=FACTOR')
        for layer in layers.split(','):
            scales[layer] = float(factor)
    return scales


def number(value):
    return f'{value:.6g}'


# Liberty

def liberty_cell_span(text, cell):
    match = re.search(r'^[ \t]*cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text, re.M)
    if not match:
        return None
    depth = 0
    quoted = False
    index = match.end() - 1
    while index < len(text):
        char = text[index]
        if quoted:
            if char == '\\':
                index += 1
            elif char == '"':
                quoted = False
        elif text.startswith('/*', index):
            end = text.find('*/', index + 2)
            if end < 0:
                raise KitError(f'unterminated comment inside cell {cell}')
            index = end + 1
        elif char == '"':
            quoted = True
        elif char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                end = text.find('\n', index)
                return match.start(), len(text) if end < 0 else end + 1
        index += 1
    raise KitError(f'cell {cell} has no closing brace')


def update_liberty(source, target, cells):
    text = source.read_text()
    for cell in cells:
        span = liberty_cell_span(text, cell)
        if span is None:
            raise KitError(f'{source}: cell {cell} not found')
        text = text[:span[0]] + text[span[1]:]
        if liberty_cell_span(text, cell) is not None:
            raise KitError(f'{source}: cell {cell} appears twice')
    if text.count('{') != text.count('}'):
        raise KitError(f'{source}: braces do not balance after the removal')
    target.write_text(text)
    return len(cells)


def write_removed_liberty(source, target, cells):
    """The removed cells alone, in a library of their own name.

    The layout and timing never read it. Sign-off reads it beside the updated
    Liberty only to take in the frozen start, which still holds those cells;
    the updated cell LEF has none of them, so a final layout that kept one
    cannot be read.
    """
    text = source.read_text()
    kept = []
    for match in list(re.finditer(r'^[ \t]*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text, re.M)):
        if match.group(1) in cells:
            kept.append(match.group(1))
    missing = [cell for cell in cells if cell not in kept]
    if missing:
        raise KitError(f'{source}: cell {" ".join(missing)} not found')
    spans = []
    for match in re.finditer(r'^[ \t]*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text, re.M):
        if match.group(1) not in cells:
            spans.append(liberty_cell_span(text, match.group(1)))
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    header = re.search(r'^(\s*library\s*\(\s*"?)([A-Za-z0-9_]+)("?\s*\))', text, re.M)
    if not header:
        raise KitError(f'{source}: no library group')
    text = text[:header.start(2)] + header.group(2) + '_removed' + text[header.end(2):]
    if text.count('{') != text.count('}'):
        raise KitError(f'{source}: braces do not balance in the removed cells')
    target.write_text(text)
    return kept


# LEF

def update_cell_lef(source, target, cells):
    lines = source.read_text().splitlines(keepends=True)
    for cell in cells:
        start = next((i for i, line in enumerate(lines) if line.split()[:2] == ['MACRO', cell]), None)
        if start is None:
            raise KitError(f'{source}: MACRO {cell} not found')
        end = next((i for i in range(start + 1, len(lines)) if lines[i].split()[:2] == ['END', cell]), None)
        if end is None:
            raise KitError(f'{source}: MACRO {cell} has no END')
        while end + 1 < len(lines) and not lines[end + 1].strip():
            end += 1
        del lines[start:end + 1]
    target.write_text(''.join(lines))


def routing_layers(lef_text):
    layers = []
    current = None
    for line in lef_text.splitlines():
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            current = words[1]
        elif current and words[:2] == ['TYPE', 'ROUTING']:
            layers.append(current)
        elif current and words[:2] == ['END', current]:
            current = None
    return layers


def update_tech_lef(source, target, scales):
    lines = source.read_text().splitlines(keepends=True)
    current = None
    scaled = {layer: 0 for layer in scales}
    values = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            current = words[1]
            continue
        if current and words[:2] == ['END', current]:
            current = None
            continue
        if current not in scales:
            continue
        if words[:2] == ['CAPACITANCE', 'CPERSQDIST']:
            key, position = 'area', 2
        elif words[:1] == ['EDGECAPACITANCE']:
            key, position = 'edge', 1
        else:
            continue
        old = float(words[position])
        new = old * scales[current]
        values[(current, key)] = (old, new)
        words[position] = number(new)
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = indent + ' '.join(words) + '\n'
        scaled[current] += 1
    for layer, count in scaled.items():
        if count != 2:
            raise KitError(f'{source}: layer {layer} needs CPERSQDIST and EDGECAPACITANCE, found {count} of them')
    target.write_text(''.join(lines))
    return values


def lef_layer_values(lef_text, layer):
    values = {}
    current = None
    for line in lef_text.splitlines():
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            current = words[1]
        elif current == layer:
            if words[:1] == ['WIDTH']:
                values['width'] = float(words[1])
            elif words[:2] == ['RESISTANCE', 'RPERSQ']:
                values['rpersq'] = float(words[2])
            elif words[:2] == ['CAPACITANCE', 'CPERSQDIST']:
                values['area'] = float(words[2])
            elif words[:1] == ['EDGECAPACITANCE']:
                values['edge'] = float(words[1])
            elif words[:2] == ['END', layer]:
                break
    if len(values) != 4:
        raise KitError(f'technology LEF: layer {layer} lacks width, resistance or capacitance')
    return values


# OpenRCX rules
# A table's rows are "distance coupling fringe resistance". RESOVER tables
# hold resistance only, and their first two columns are distances.

RULE_HEADER = re.compile(r'^Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b')


def update_rules(source, target, scales, layer_names):
    lines = source.read_text().splitlines(keepends=True)
    count_line = next((line for line in lines if line.startswith('LayerCount')), None)
    if count_line is None:
        raise KitError(f'{source}: no LayerCount')
    if int(count_line.split()[1]) != len(layer_names):
        raise KitError(f'{source}: LayerCount {count_line.split()[1]} against {len(layer_names)} routing layers in the LEF')
    factor = 1.0
    in_table = False
    rows = {layer: 0 for layer in scales}
    for index, line in enumerate(lines):
        header = RULE_HEADER.match(line)
        if header:
            name = layer_names[int(header.group(1)) - 1]
            factor = 1.0 if header.group(2) == 'RESOVER' else scales.get(name, 1.0)
            section = name if header.group(2) != 'RESOVER' else None
            continue
        if line.startswith('DIST count'):
            in_table = True
            continue
        if line.startswith('END DIST'):
            in_table = False
            continue
        if not in_table or factor == 1.0:
            continue
        fields = line.split()
        if len(fields) != 4:
            raise KitError(f'{source}:{index + 1}: a table row needs four numbers: {line.strip()}')
        distance, coupling, fringe, resistance = fields
        lines[index] = ' '.join([distance, number(float(coupling) * factor),
                                 number(float(fringe) * factor), resistance]) + '\n'
        rows[section] += 1
    for layer, count in rows.items():
        if count == 0:
            raise KitError(f'{source}: no capacitance table of {layer}')
    target.write_text(''.join(lines))
    return rows


# layer RC of the flow's estimates

def update_set_rc(source, target, scales, wire_scale, tech_text):
    lines = source.read_text().splitlines(keepends=True)
    found = set()
    wires = 0
    for index, line in enumerate(lines):
        layer = re.search(r'^\s*set_layer_rc\s+-layer\s+(\S+)', line)
        wire = re.search(r'^\s*set_wire_rc\s', line)
        if not layer and not wire:
            continue
        factor = wire_scale if wire else scales.get(layer.group(1), 1.0)
        if factor == 1.0:
            continue
        match = re.search(r'(-capacitance\s+)(\S+)', line)
        if not match:
            raise KitError(f'{source}:{index + 1}: no -capacitance to scale')
        new = number(float(match.group(2)) * factor)
        lines[index] = line[:match.start(2)] + new + line[match.end(2):]
        if wire:
            wires += 1
        else:
            found.add(layer.group(1))

    # A layer without a line takes the technology LEF's values, so the
    # scaled layers missing here get a line of their own from those values.
    added = []
    for layer, factor in scales.items():
        if layer in found:
            continue
        values = lef_layer_values(tech_text, layer)
        resistance = values['rpersq'] / values['width'] / 1000.0
        capacitance = (values['area'] * values['width'] + 2 * values['edge']) * factor
        lines.append(f'set_layer_rc -layer {layer} -resistance {number(resistance)} '
                     f'-capacitance {number(capacitance)}\n')
        added.append(layer)
    if wires == 0 and wire_scale != 1.0:
        raise KitError(f'{source}: no set_wire_rc line to scale')
    target.write_text(''.join(lines))
    return sorted(found), added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs=2, action='append', default=[], metavar=('IN', 'OUT'))
    parser.add_argument('--removed-liberty', nargs=2, action='append', default=[], metavar=('IN', 'OUT'),
                        help='write the removed cells alone, for reading the frozen start')
    parser.add_argument('--cell-lef', nargs=2, required=True, metavar=('IN', 'OUT'))
    parser.add_argument('--tech-lef', nargs=2, required=True, metavar=('IN', 'OUT'))
    parser.add_argument('--rules', nargs=2, action='append', default=[], metavar=('IN', 'OUT'))
    parser.add_argument('--set-rc', nargs=2, required=True, metavar=('IN', 'OUT'))
    parser.add_argument('--ban', action='append', required=True, help='cell to remove')
    parser.add_argument('--scale', action='append', required=True, help='LAYER[,LAYER...]=FACTOR')
    parser.add_argument('--wire-scale', type=float, required=True,
                        help='factor on set_wire_rc, the estimate without a layer')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    try:
        scales = parse_scales(args.scale)
        for pair in [*args.liberty, *args.removed_liberty, args.cell_lef, args.tech_lef, *args.rules, args.set_rc]:
            Path(pair[1]).parent.mkdir(parents=True, exist_ok=True)
        report = []

        for source, target in args.liberty:
            update_liberty(Path(source), Path(target), args.ban)
            report.append(f'liberty {target}: removed {" ".join(args.ban)}')
        for source, target in args.removed_liberty:
            kept = write_removed_liberty(Path(source), Path(target), args.ban)
            report.append(f'removed cells {target}: {" ".join(kept)}')
        update_cell_lef(Path(args.cell_lef[0]), Path(args.cell_lef[1]), args.ban)
        report.append(f'cell LEF {args.cell_lef[1]}: removed {" ".join(args.ban)}')

        tech_text = Path(args.tech_lef[0]).read_text()
        layer_names = routing_layers(tech_text)
        for layer in scales:
            if layer not in layer_names:
                raise KitError(f'{args.tech_lef[0]}: no routing layer {layer}')
        values = update_tech_lef(Path(args.tech_lef[0]), Path(args.tech_lef[1]), scales)
        for (layer, key), (old, new) in sorted(values.items()):
            report.append(f'tech LEF {layer} {key} capacitance {number(old)} -> {number(new)}')

        for source, target in args.rules:
            rows = update_rules(Path(source), Path(target), scales, layer_names)
            for layer in sorted(rows):
                report.append(f'rules {target}: {layer} x{scales[layer]} on {rows[layer]} rows')

        found, added = update_set_rc(Path(args.set_rc[0]), Path(args.set_rc[1]), scales, args.wire_scale, tech_text)
        report.append(f'layer RC {args.set_rc[1]}: scaled {" ".join(found)}, set_wire_rc x{args.wire_scale}; '
                      f'added from the technology LEF: {" ".join(added) or "none"}')
    except (KitError, OSError, ValueError) as error:
        print(f'kit_update: {error}', file=sys.stderr)
        return 1

    Path(args.report).write_text('\n'.join(report) + '\n')
    print('\n'.join(report))
    return 0


if __name__ == '__main__':
    sys.exit(main())
