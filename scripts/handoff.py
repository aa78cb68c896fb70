#!/usr/bin/env python3
"""Hand-off views: sign-off inputs, folder contents, clock latency and manifest."""

import argparse
import hashlib
import json
import re
import struct
import sys
from pathlib import Path


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f'missing input: {path}')
    return path


# sign-off inputs

def signed(args):
    report = need(args.report)
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise HandoffError(f'{report}: not a sign-off report ({error})')
    inputs = data.get('inputs')
    if not isinstance(inputs, dict) or 'verdict' not in data:
        raise HandoffError(f'{report}: no inputs or verdict, so the run did not finish')
    partial = data['verdict'] == 'PARTIAL' or data.get('not_run')
    if partial and not args.accept_partial:
        raise HandoffError(f'{report}: a partial run, which judged only some checks')
    if partial:
        print(f'{report}: a partial run, taken for a trial hand-off only')
    for name in args.file:
        need(name)
        if name not in inputs:
            raise HandoffError(f'{report}: the sign-off run did not read {name}')
        if inputs[name] != sha256(name):
            raise HandoffError(f'{name} changed after the sign-off run of {report.parent}: '
                               f'run that sign-off again before the hand-off')
        print(f'signed {name}: {data["name"]} {data["verdict"]}')
    return 0


def verdict(args):
    data = json.loads(need(args.report).read_text())
    if 'verdict' not in data:
        raise HandoffError(f'{args.report}: no verdict, so the run did not finish')
    print(data['verdict'])
    return 0


# patched sources

def patched(args):
    copy = Path(args.copy)
    build = Path(args.build)
    made = sorted(path.relative_to(copy) for path in copy.rglob('*') if path.is_file())
    kept = sorted(path.relative_to(build) for path in build.rglob('*')
                  if path.is_file() and not path.name.startswith('.'))
    if not made:
        raise HandoffError(f'{copy}: no patched file')
    if made != kept:
        extra = sorted(set(made) ^ set(kept))
        raise HandoffError(f'{copy} and {build} hold different files, {extra[0]} first of {len(extra)}')
    for name in made:
        if sha256(copy / name) != sha256(build / name):
            raise HandoffError(f'{build / name} is not what the patches make of the released sources')
    report = need(args.report)
    data = json.loads(report.read_text())
    signed_files = {name: digest for name, digest in data.get('inputs', {}).items()
                    if name.startswith(f'{build.as_posix()}/')}
    for name, digest in sorted(signed_files.items()):
        if digest != sha256(name):
            raise HandoffError(f'{name} changed after the sign-off run of {report.parent}')
    if not signed_files and not args.accept_partial:
        raise HandoffError(f'{report}: the sign-off run read no file of {build}')
    print(f'patched {len(made)} files equal to {build}, {len(signed_files)} of them read by {report.parent}')
    return 0


# folder contents

def gds_top_cells(path):
    defined = set()
    referenced = set()
    with open(path, 'rb') as stream:
        head = stream.read(4)
        if len(head) < 4 or head[2:4] != b'\x00\x02':
            raise HandoffError(f'{path}: no GDSII header record')
        stream.seek(0)
        while True:
            head = stream.read(4)
            if len(head) < 4:
                break
            length, kind = struct.unpack('>HB', head[:3])
            if length < 4:
                raise HandoffError(f'{path}: bad record length {length}')
            body = stream.read(length - 4)
            if kind == 0x06:
                defined.add(body.rstrip(b'\0').decode())
            elif kind == 0x12:
                referenced.add(body.rstrip(b'\0').decode())
            elif kind == 0x04:
                break
    return defined - referenced


def text_head(path, size=1 << 16):
    with open(path, 'rb') as stream:
        return stream.read(size).decode(errors='replace')


def check_view(path, design, kind, supply_layer):
    if kind == 'gds':
        tops = gds_top_cells(path)
        if tops != {design}:
            raise HandoffError(f'{path}: top cells {sorted(tops)}, expected {design}')
        return
    if kind == 'lef':
        check_lef(path, design, supply_layer)
        return
    head = text_head(path)
    patterns = {
        'lib': rf'^\s*library\s*\(\s*"?{design}_\w+"?\s*\)',
        'v': rf'^\s*module\s+{design}\s*\(',
        'spef': rf'^\*DESIGN\s+"{design}"',
        'sdc': rf'^current_design\s+{design}\s*$',
    }
    if not re.search(patterns[kind], head, re.M):
        raise HandoffError(f'{path}: does not name {design} as a {kind} view should')
    if kind == 'sdc':
        text = path.read_text()
        if 'create_clock' not in text or 'source ' in text:
            raise HandoffError(f'{path}: not a resolved constraint file')
    if kind == 'lib':
        tail = path.read_bytes()[-4096:].decode(errors='replace')
        if not tail.rstrip().endswith('}'):
            raise HandoffError(f'{path}: ends before its library group closes')
    if kind == 'v' and 'endmodule' not in path.read_bytes()[-4096:].decode(errors='replace'):
        raise HandoffError(f'{path}: ends before its last endmodule')


def check_lef(path, design, supply_layer):
    text = path.read_text(errors='replace')
    if not re.search(rf'^MACRO {design}\s*$', text, re.M):
        raise HandoffError(f'{path}: no MACRO {design}')
    size = re.search(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)', text, re.M)
    if not size:
        raise HandoffError(f'{path}: no SIZE')
    width, height = float(size.group(1)), float(size.group(2))
    pins = dict(re.findall(r'^  PIN (\S+)\n(.*?)^  END \1\s*$', text, re.M | re.S))
    for net in ('VDD', 'VSS'):
        if net not in pins:
            raise HandoffError(f'{path}: no supply pin {net}')
        if not re.search(rf'LAYER {supply_layer} ;', pins[net]):
            raise HandoffError(f'{path}: supply pin {net} has no shape on {supply_layer}')
    signals = [name for name, body in pins.items() if 'USE SIGNAL' in body or 'USE CLOCK' in body]
    if not signals:
        raise HandoffError(f'{path}: no signal pins')
    for name in signals:
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r'RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)', pins[name])]
        if not any(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height for x0, y0, x1, y1 in rects):
            raise HandoffError(f'{path}: pin {name} does not reach the edge')


def expected_views(design, corners, modes):
    views = [(f'{design}.gds', 'gds'), (f'{design}.lef', 'lef'), (f'{design}.v', 'v')]
    views += [(f'{design}_{corner}.lib', 'lib') for corner in corners]
    views += [(f'{design}_{corner}.spef', 'spef') for corner in corners]
    views += [(f'{design}_{mode}.sdc', 'sdc') for mode in modes]
    return views


def check(args):
    folder = Path(args.folder)
    for name, kind in expected_views(args.design, args.corner, args.mode):
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            raise HandoffError(f'missing view: {path}')
        check_view(path, args.design, kind, args.supply_layer)
        print(f'view {path}: {kind}')
    return 0


# constraints of two corners in one file

REFERENCE = re.compile(r'-reference_pin \[get_pins \{[^}]*\}\]')


def merge_sdc(args):
    late = need(args.max).read_text().splitlines()
    early = need(args.min).read_text().splitlines()
    if len(late) != len(early):
        raise HandoffError(f'{args.max} and {args.min} differ in length')
    lines = list(args.header)
    for number, (line, other) in enumerate(zip(late, early), 1):
        if line != other and REFERENCE.sub('', line) != REFERENCE.sub('', other):
            raise HandoffError(f'{args.max}:{number} and {args.min} differ beyond the reference pin')
        if re.search(r'\s-min\s', line):
            line = other
        elif line != other and not re.search(r'\s-max\s', line):
            raise HandoffError(f'{args.max}:{number}: a reference pin on a line that is neither -max nor -min')
        lines.append(line)
    Path(args.out).write_text('\n'.join(lines) + '\n')
    return 0


# clock latency of a view

def liberty_groups(text, keyword):
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():index]
                    break


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


def interpolate(index, values, point):
    if len(index) != len(values):
        raise HandoffError('table and index differ in length')
    if point <= index[0]:
        return values[0]
    for low, high, value_low, value_high in zip(index, index[1:], values, values[1:]):
        if point <= high:
            return value_low + (value_high - value_low) * (point - low) / (high - low)
    return values[-1]


def latency(args):
    for name in args.liberty:
        text = need(name).read_text()
        templates = {}
        for template, body in liberty_groups(text, 'lu_table_template'):
            match = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
            if match:
                templates[template] = numbers(match.group(1))
        found = 0
        for pin, body in liberty_groups(text, 'pin'):
            for _, arc in liberty_groups(body, 'timing'):
                kind = re.search(r'timing_type\s*:\s*"?(\w+)', arc)
                if not kind or kind.group(1) not in ('min_clock_tree_path', 'max_clock_tree_path'):
                    continue
                for edge in ('cell_rise', 'cell_fall'):
                    table = re.search(rf'{edge}\s*\(\s*(\w+)\s*\)\s*\{{\s*values\s*\(\s*"([^"]*)"', arc)
                    if not table or table.group(1) not in templates:
                        raise HandoffError(f'{name}: pin {pin} has a clock tree path without a table I can read')
                    value = interpolate(templates[table.group(1)], numbers(table.group(2)), args.slew)
                    print(f'{Path(name).name} {pin} {kind.group(1)} {edge} {value:.3f}')
                    found += 1
        if not found:
            raise HandoffError(f'{name}: no clock tree path in the view')
    return 0


# manifest

def manifest(args):
    root = Path(args.root)
    sources = {}
    for name in args.sources:
        for line in need(name).read_text().splitlines():
            view, _, source = line.partition(' ')
            sources[view] = source
    paths = [root / name for name in args.file]
    for folder in args.folder:
        paths += sorted(path for path in (root / folder).rglob('*') if path.is_file())
    rows = []
    for path in paths:
        relative = path.relative_to(root).as_posix()
        if not path.is_file():
            raise HandoffError(f'missing view: {path}')
        if relative not in sources:
            raise HandoffError(f'{path}: in the hand-off folder but in no source list')
        rows.append(f'{relative} {path.stat().st_size} {sha256(path)} {sources.pop(relative)}')
    for view in sources:
        raise HandoffError(f'missing view: {root / view}')
    Path(args.out).write_text(''.join(f'{line}\n' for line in args.header + rows))
    print(f'manifest {args.out}: {len(rows)} files')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('signed', help='files must be those that a sign-off run read')
    command.add_argument('--report', required=True)
    command.add_argument('--file', action='append', required=True)
    command.add_argument('--accept-partial', action='store_true', help='take a partial run, for trials')
    command.set_defaults(run=signed)

    command = commands.add_parser('patched', help='patched sources must be those that the layout and sign-off used')
    command.add_argument('--copy', required=True)
    command.add_argument('--build', required=True)
    command.add_argument('--report', required=True)
    command.add_argument('--accept-partial', action='store_true', help='take a run that read no patched file, for trials')
    command.set_defaults(run=patched)

    command = commands.add_parser('verdict', help='the verdict of a sign-off run')
    command.add_argument('--report', required=True)
    command.set_defaults(run=verdict)

    command = commands.add_parser('check', help='every view of one level in its folder')
    command.add_argument('--folder', required=True)
    command.add_argument('--design', required=True)
    command.add_argument('--corner', action='append', required=True)
    command.add_argument('--mode', action='append', required=True)
    command.add_argument('--supply-layer', required=True)
    command.set_defaults(run=check)

    command = commands.add_parser('merge-sdc', help='-max lines of one SDC with the -min lines of another')
    command.add_argument('--max', required=True)
    command.add_argument('--min', required=True)
    command.add_argument('--header', action='append', default=[])
    command.add_argument('--out', required=True)
    command.set_defaults(run=merge_sdc)

    command = commands.add_parser('latency', help='clock tree paths of Liberty views')
    command.add_argument('--slew', type=float, required=True)
    command.add_argument('liberty', nargs='+')
    command.set_defaults(run=latency)

    command = commands.add_parser('manifest', help='size and sha256 of every view')
    command.add_argument('--root', required=True)
    command.add_argument('--folder', action='append', default=[])
    command.add_argument('--file', action='append', default=[])
    command.add_argument('--sources', action='append', required=True)
    command.add_argument('--header', action='append', default=[])
    command.add_argument('--out', required=True)
    command.set_defaults(run=manifest)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (HandoffError, OSError, ValueError) as error:
        print(f'FAIL {error}', file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())
