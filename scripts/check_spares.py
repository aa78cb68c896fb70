#!/usr/bin/env python3
"""Spare cells of a level against the record written when they were placed."""

import argparse
import re
import sys

PHYSICAL_CLASSES = ('CORE SPACER', 'CORE WELLTAP', 'CORE ANTENNACELL', 'ENDCAP')
PHYSICAL_MASTERS = re.compile(r'sg13g2_(fill|decap|tap|antenna)')
SCAN_MASTERS = re.compile(r'sg13g2_sdf')
SPARE_NAME = re.compile(r'spare_([a-z]\d+)_(\w+)$')
TIE_NET = re.compile(r'spare_([a-z]\d+)_low(\d+)$')
RECORD_HEADER = 'instance\tmaster\tcluster\tx\ty\torient\tpins'
DEF_SECTIONS = {'PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTS', 'PINS',
                'PINPROPERTIES', 'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'NETS', 'SCANCHAINS', 'GROUPS'}
SIDEWAYS = ('E', 'W', 'FE', 'FW')
TIE_LOADS = 8


class Unreadable(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ''
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self):
        return {pin: direction for pin, (direction, use) in self.pins.items() if use not in ('POWER', 'GROUND')}


class Component:
    def __init__(self, master, x, y, orient):
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Net:
    def __init__(self, name):
        self.name = name
        self.use = 'SIGNAL'
        self.pins = []


class Layout:
    def __init__(self):
        self.dbu = 1000
        self.rows = set()
        self.components = {}
        self.nets = {}
        self.scan_names = set()


def unescape(name):
    return name.replace('\\', '')


def read_record(path):
    record = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n')
        if header != RECORD_HEADER:
            raise Unreadable(f'{path}: the header is not {RECORD_HEADER!r}')
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 7:
                raise Unreadable(f'{path}:{number}: {len(fields)} fields, 7 expected')
            name, master, cluster, x, y, orient, pins = fields
            spare = SPARE_NAME.match(name)
            if not spare or spare.group(1) != cluster:
                raise Unreadable(f'{path}:{number}: {name} is not a spare of cluster {cluster}')
            if name in record:
                raise Unreadable(f'{path}:{number}: {name} is recorded twice')
            connections = {}
            for item in filter(None, pins.split(',')):
                pin, _, net = item.partition('=')
                if not net:
                    raise Unreadable(f'{path}:{number}: pin entry {item!r} is not PIN=NET')
                connections[pin] = unescape(net)
            record[name] = {'master': master, 'cluster': cluster, 'x': int(x), 'y': int(y),
                            'orient': orient, 'pins': connections}
    if not record:
        raise Unreadable(f'{path}: the record holds no spare cells')
    return record


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif pin is None and words[0] == 'CLASS':
                macro.cls = ' '.join(word for word in words[1:] if word != ';')
            elif pin is None and words[0] == 'SIZE':
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == 'PIN':
                pin = words[1]
                macro.pins[pin] = ['INPUT', 'SIGNAL']
            elif pin is not None and words[0] in ('DIRECTION', 'USE'):
                macro.pins[pin][words[0] == 'USE'] = words[1]
            elif pin is not None and words[:2] == ['END', pin]:
                pin = None
            elif words[:2] == ['END', macro.name]:
                macro = None
    if not macros:
        raise Unreadable(f'{path}: no MACRO in the file')
    return macros


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    net = None
    header = False
    declared = {}
    nets_read = 0
    ended = False
    with open(path) as handle:
        for line in handle:
            # Routing makes up most of the file, so a net's lines are read
            # for its pins and its use only.
            if section == 'NETS':
                stripped = line.strip()
                tokens = None
                if stripped.startswith('- '):
                    tokens = stripped.split()
                    net = Net(unescape(tokens[1]))
                    tokens = tokens[2:]
                    header = True
                elif stripped.startswith('END NETS'):
                    section = None
                    continue
                elif header:
                    tokens = stripped.split()
                if tokens:
                    index = 0
                    while index < len(tokens):
                        if tokens[index] == '(' and index + 3 < len(tokens):
                            net.pins.append((unescape(tokens[index + 1]), tokens[index + 2]))
                            index += 4
                        elif tokens[index] in ('+', ';'):
                            header = False
                            break
                        else:
                            index += 1
                if '+ USE ' in line:
                    net.use = line.split('+ USE ', 1)[1].split()[0]
                if stripped.endswith(';') and net is not None:
                    if net.name.startswith('spare_') or any(inst.startswith('spare_') for inst, _ in net.pins):
                        layout.nets[net.name] = net
                    nets_read += 1
                    net = None
                    header = False
                continue

            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    layout.dbu = int(words[3])
                elif words[0] == 'ROW':
                    layout.rows.add(int(words[4]))
                elif words[0] in DEF_SECTIONS:
                    section = words[0]
                    if len(words) > 1 and words[1].isdigit():
                        declared[section] = int(words[1])
                elif words[:2] == ['END', 'DESIGN']:
                    ended = True
                continue
            if words[:2] == ['END', section]:
                section = None
                continue
            if section == 'COMPONENTS':
                statement.extend(words)
                if statement[-1] != ';':
                    continue
                x = y = orient = None
                for index, word in enumerate(statement):
                    if word in ('PLACED', 'FIXED', 'FIRM', 'COVER') and statement[index - 1] == '+':
                        x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                        break
                layout.components[unescape(statement[1])] = Component(statement[2], x, y, orient)
                statement = []
            elif section == 'SCANCHAINS':
                layout.scan_names.update(unescape(word) for word in words)

    if section is not None or not ended:
        raise Unreadable(f'{path}: the file ends before END DESIGN')
    if 'COMPONENTS' not in declared or 'NETS' not in declared:
        raise Unreadable(f'{path}: no COMPONENTS or no NETS section')
    if declared['COMPONENTS'] != len(layout.components):
        raise Unreadable(f"{path}: {declared['COMPONENTS']} components declared, {len(layout.components)} read")
    if declared['NETS'] != nets_read:
        raise Unreadable(f"{path}: {declared['NETS']} nets declared, {nets_read} read")
    return layout


def attempt(reader, path, problems):
    try:
        return reader(path)
    except Unreadable as error:
        problems.append(str(error))
    except OSError as error:
        problems.append(f'{error.filename}: {error.strerror}')
    except (ValueError, IndexError) as error:
        problems.append(f'{path}: not readable ({error})')
    return None


def logic(macro):
    return macro.cls.startswith('CORE') and not macro.cls.startswith(PHYSICAL_CLASSES) \
        and not PHYSICAL_MASTERS.match(macro.name)


def centre(component, macro, dbu):
    width, height = macro.width, macro.height
    if component.orient in SIDEWAYS:
        width, height = height, width
    return (component.x / dbu + width / 2, component.y / dbu + height / 2)


def check_record(layout, macros, record, spares, findings):
    for name, row in record.items():
        component = layout.components.get(name)
        if component is None:
            findings.append(f'changed: {name} is in the record but not in the layout')
            continue
        if component.master != row['master']:
            findings.append(f"changed: {name} is {component.master}, recorded as {row['master']}")
            continue
        if (component.x, component.y, component.orient) != (row['x'], row['y'], row['orient']):
            findings.append(f"changed: {name} is at ({component.x} {component.y}) {component.orient}, "
                            f"recorded at ({row['x']} {row['y']}) {row['orient']}")
        connections = spares[name]
        signal_pins = macros[component.master].signal_pins()
        for pin in sorted(set(signal_pins) | set(row['pins'])):
            recorded = row['pins'].get(pin, '-')
            actual = connections.get(pin, '-')
            if pin not in signal_pins and recorded != '-':
                findings.append(f'changed: {name}/{pin} is recorded on {recorded}, but {component.master} has no {pin}')
            elif recorded != actual and not (recorded == '@clock' and actual != '-'):
                findings.append(f'changed: {name}/{pin} is on {actual}, recorded on {recorded}')
    for name in spares:
        if name not in record:
            findings.append(f'changed: {name} is not in the record')


# Each pin gives one finding, under the most specific rule: an input on a
# functional or scan net counts as a scan finding, not as untied as well.
def check_pins(layout, macros, clusters, spares, findings):
    for name, connections in spares.items():
        component = layout.components[name]
        macro = macros[component.master]
        cluster = clusters[name]
        match = SPARE_NAME.match(name)
        role = match.group(2) if match else ''
        flop = 'CLK' in macro.pins
        if SCAN_MASTERS.match(component.master):
            findings.append(f'scan: {name} is the scan flop {component.master}')
        if name in layout.scan_names:
            findings.append(f'scan: {name} is named in the SCANCHAINS section')
        for pin, direction in sorted(macro.signal_pins().items()):
            net = connections.get(pin)
            clock = net is not None and layout.nets[net].use == 'CLOCK'
            if flop and pin == 'CLK':
                if not clock:
                    place = f'on the net {net}' if net else 'open'
                    findings.append(f'clock: {name}/CLK is {place}, not on a clock net')
                continue
            if net is None:
                if direction != 'OUTPUT':
                    findings.append(f'untied: {name}/{pin} is open')
                continue
            if clock:
                findings.append(f'clock: {name}/{pin} is on the clock net {net}')
                continue
            tie = TIE_NET.match(net)
            if direction == 'OUTPUT':
                if not (role.startswith('tie') and net == f'spare_{cluster}_low{role[3:]}'):
                    findings.append(f'scan: {name}/{pin} drives {net}')
            elif tie and tie.group(1) != cluster:
                findings.append(f'untied: {name}/{pin} is on {net}, a tie net of cluster {tie.group(1)}')
            elif not tie:
                findings.append(f'scan: {name}/{pin} is on {net}, not on a tie net of cluster {cluster}')


def check_ties(layout, macros, clusters, findings):
    for net in layout.nets.values():
        tie = TIE_NET.match(net.name)
        if not tie:
            continue
        cluster = tie.group(1)
        tie_cell = f'spare_{cluster}_tie{tie.group(2)}'
        loads = [(inst, pin) for inst, pin in net.pins if (inst, pin) != (tie_cell, 'L_LO')]
        if len(loads) == len(net.pins):
            findings.append(f'untied: {net.name} is not driven by its tie cell {tie_cell}')
        if len(loads) > TIE_LOADS:
            findings.append(f'untied: {net.name} has {len(loads)} loads, over {TIE_LOADS}')
        for inst, pin in loads:
            component = layout.components.get(inst)
            direction = component and macros[component.master].pins.get(pin, ['INPUT'])[0]
            if clusters.get(inst) != cluster or direction == 'OUTPUT':
                findings.append(f'untied: {net.name} also connects {inst}/{pin}, not an input of a spare of {cluster}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--record', required=True, help='the spares as placed, one row a cell')
    parser.add_argument('--level', required=True)
    parser.add_argument('--reach', type=float, default=150.0, help='um from any logic cell to its nearest cluster')
    parser.add_argument('--band-row-y', type=float, help='um; the logic cells of this row are left out of the reach')
    parser.add_argument('--report')
    args = parser.parse_args()

    lines = [f'{args.level} spare cells in {args.def_file}, record {args.record}']
    problems = []
    record = attempt(read_record, args.record, problems)
    macros = {}
    before_lefs = len(problems)
    for path in args.lef:
        macros.update(attempt(read_lef, path, problems) or {})
    lefs_read = len(problems) == before_lefs
    layout = attempt(read_def, args.def_file, problems)

    # every master known, and the band row present
    if lefs_read:
        missing = {}
        for name, component in (layout.components.items() if layout else []):
            if component.master not in macros:
                missing.setdefault(component.master, name)
        for row in (record or {}).values():
            if row['master'] not in macros:
                missing.setdefault(row['master'], 'the record')
        for master, name in sorted(missing.items()):
            problems.append(f'no LEF macro for {master} ({name})')
    band = None
    if layout is not None and args.band_row_y is not None:
        band = round(args.band_row_y * layout.dbu)
        if band not in layout.rows:
            problems.append(f'no placement row at y = {args.band_row_y} um')

    if problems:
        lines += [f'FAIL input: {problem}' for problem in problems]
        lines.append('the spare check could not run')
        return finish(lines, args.report, 1)

    # spares and their pins
    dbu = layout.dbu
    spares = {name: {} for name in layout.components if name.startswith('spare_')}
    for net in layout.nets.values():
        for inst, pin in net.pins:
            if inst in spares:
                spares[inst][pin] = net.name
    clusters = {}
    for name in spares:
        match = SPARE_NAME.match(name)
        clusters[name] = match.group(1) if match else ''

    # rules
    findings = []
    check_record(layout, macros, record, spares, findings)
    check_pins(layout, macros, clusters, spares, findings)
    check_ties(layout, macros, clusters, findings)

    # count and area
    cell_area = 0.0
    for component in layout.components.values():
        macro = macros[component.master]
        if logic(macro):
            cell_area += macro.width * macro.height
    tallies = {}
    positions = {}
    flops = set()
    band_spares = 0
    for name in spares:
        component = layout.components[name]
        macro = macros[component.master]
        kind = 'band' if clusters[name].startswith('b') else 'cluster'
        count, area = tallies.get((kind, component.master), (0, 0.0))
        tallies[(kind, component.master)] = (count + 1, area + macro.width * macro.height)
        if kind == 'band':
            band_spares += not component.master.startswith('sg13g2_tie')
        elif component.x is not None and clusters[name]:
            positions.setdefault(clusters[name], []).append(centre(component, macro, dbu))
            if 'CLK' in macro.pins:
                flops.add(clusters[name])
    spare_area = sum(area for _, area in tallies.values())
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    for kind in ('cluster', 'band'):
        rows = sorted((master, count, area) for (group, master), (count, area) in tallies.items() if group == kind)
        if rows:
            lines.append(f'{kind + " spares":22} {"cells":>5} {"area um2":>11}')
            lines += [f'  {master:20} {count:5} {area:11.1f}' for master, count, area in rows]
    lines.append(f'clusters {len(positions)}, {len(flops)} with a flop; band spares {band_spares}')
    lines.append(f'spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, {share:.2f} %')

    # reach
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points), cluster)
               for cluster, points in sorted(positions.items())]
    worst = (0.0, None, None, None)
    distances = []
    for name, component in layout.components.items():
        macro = macros[component.master]
        if name in spares or component.x is None or component.y == band or not logic(macro):
            continue
        x, y = centre(component, macro, dbu)
        distance, cluster = min(((abs(x - cx) + abs(y - cy), cluster) for cx, cy, cluster in centres),
                                default=(float('inf'), None))
        distances.append(distance)
        if distance > worst[0]:
            worst = (distance, name, (x, y), cluster)
    # how far the reach is missed: the logic cells beyond it, and the spread
    beyond = sum(1 for distance in distances if distance > args.reach)
    beyond_share = 100.0 * beyond / len(distances) if distances else 0.0
    if centres and distances:
        distances.sort()
        lines.append(f'logic cells {len(distances)}, {beyond} beyond {args.reach:g} um ({beyond_share:.2f} %), '
                     f'median distance {distances[len(distances) // 2]:.1f} um, '
                     f'99th percentile {distances[int(0.99 * (len(distances) - 1))]:.1f} um')
    distance, cell, point, cluster = worst
    if not centres:
        findings.append('reach: no spare cluster in the layout')
    elif cell is not None:
        lines.append(f'reach {distance:.1f} um, from {cell} ({layout.components[cell].master}) '
                     f'at ({point[0]:.2f}, {point[1]:.2f}) to cluster {cluster}, limit {args.reach:g} um')
        if distance > args.reach:
            findings.append(f'reach: {cell} at ({point[0]:.2f}, {point[1]:.2f}) is {distance:.1f} um '
                            f'from its nearest cluster {cluster}, over {args.reach:g} um')

    lines.append(f'FIGURE {args.level}_spare_clusters {len(positions)}')
    lines.append(f'FIGURE {args.level}_spare_area_pct {share:.2f}')
    if centres:
        lines.append(f'FIGURE {args.level}_spare_reach_um {distance:.1f}')
        lines.append(f'FIGURE {args.level}_cells_beyond_reach_pct {beyond_share:.2f}')
    lines.append(f'FIGURE {args.level}_band_spares {band_spares}')
    lines += [f'FAIL {finding}' for finding in findings]
    if findings:
        lines.append(f'spare check failed, {len(findings)} finding{"s" if len(findings) > 1 else ""}')
    else:
        lines.append('spare check passed')
    return finish(lines, args.report, 1 if findings else 0)


def finish(lines, report, status):
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if report:
        with open(report, 'w') as handle:
            handle.write(text)
    return status


if __name__ == '__main__':
    sys.exit(main())
