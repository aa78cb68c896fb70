#!/usr/bin/env python3
"""GDS layers that differ between two layouts of one top cell."""

import argparse
import hashlib
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db


class MaskError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# layer names

def read_layer_properties(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise MaskError(f'{path}: not a layer properties file ({error})')
    names = {}
    for entry in root.iter('properties'):
        source = (entry.findtext('source') or '').split('@')[0].strip()
        name = (entry.findtext('name') or '').strip()
        if not source or not name:
            continue
        layer, _, datatype = source.partition('/')
        if not (layer.isdigit() and datatype.isdigit()):
            raise MaskError(f'{path}: layer source {source!r} is not LAYER/DATATYPE')
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layer_map(path):
    names = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
            raise MaskError(f'{path}:{number}: not NAME PURPOSE LAYER DATATYPE')
        names.setdefault((int(fields[2]), int(fields[3])), f'{fields[0]} {fields[1]}')
    return names


def layer_names(paths):
    names = {}
    for path in paths:
        if not Path(path).is_file():
            raise MaskError(f'missing input: {path}')
        table = read_layer_properties(path) if path.endswith('.lyp') else read_layer_map(path)
        if not table:
            raise MaskError(f'{path}: no layer in the table')
        for key, name in table.items():
            names.setdefault(key, name)
    return names


# layouts

def read_layout(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise MaskError(f'missing input: {path}')
    with open(path, 'rb') as stream:
        if stream.read(4)[2:4] != b'\x00\x02':
            raise MaskError(f'{path}: no GDSII header record')
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise MaskError(f'{path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f'{path}: top cells {sorted(cell.name for cell in tops)}, expected one')
    return layout


# Net names travel in GDS properties and do not reach a mask, so a shape's
# key holds its geometry and text only.
def shape_key(shape):
    if shape.is_box():
        return f'box {shape.box}'
    if shape.is_path():
        return f'path {shape.path}'
    if shape.is_simple_polygon():
        return f'polygon {shape.simple_polygon}'
    if shape.is_polygon():
        return f'polygon {shape.polygon}'
    if shape.is_text():
        return f'text {shape.text}'
    if shape.is_edge():
        return f'edge {shape.edge}'
    if shape.is_point():
        return f'point {shape.point}'
    raise MaskError(f'shape of unknown kind: {shape}')


def instance_key(instance):
    array = ''
    if instance.is_regular_array():
        array = f'{instance.a} {instance.b} {instance.na} {instance.nb}'
    return instance.cell.name, str(instance.cplx_trans), array, instance.size()


class Side:
    def __init__(self, path):
        self.layout = read_layout(path)
        self.top = self.layout.top_cell()
        self.layers = {index: (info.layer, info.datatype)
                       for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.placements = {}

        # shapes of each cell through its hierarchy, by layer
        self.deep = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            counts = Counter()
            for layer_index, layer in self.layers.items():
                size = cell.shapes(layer_index).size()
                if size:
                    counts[layer] += size
            children = Counter()
            for instance in cell.each_inst():
                children[instance.cell.name] += instance.size()
            for child, placements in children.items():
                for layer, size in self.deep[child].items():
                    counts[layer] += size * placements
            self.deep[cell.name] = counts

    def reachable(self):
        return {self.top.name} | {self.layout.cell(index).name for index in self.top.called_cells()}

    def shapes(self, name):
        cell = self.cells[name]
        keys = {}
        for layer_index, layer in self.layers.items():
            shapes = cell.shapes(layer_index)
            if shapes.size():
                keys[layer] = Counter(shape_key(shape) for shape in shapes.each())
        return keys

    def instances(self, name):
        if name not in self.placements:
            self.placements[name] = Counter(instance_key(instance) for instance in self.cells[name].each_inst())
        return self.placements[name]

    def digest(self, name):
        digest = hashlib.sha256()
        for layer, keys in sorted(self.shapes(name).items()):
            digest.update(f'{layer}\n'.encode())
            digest.update('\n'.join(sorted(keys.elements())).encode())
        digest.update(b'\ninstances\n')
        digest.update('\n'.join(sorted(' '.join(map(str, key)) for key in self.instances(name).elements())).encode())
        return digest.hexdigest()


class Change:
    def __init__(self):
        self.top_added = 0
        self.top_removed = 0
        self.placed_added = 0
        self.placed_removed = 0
        self.cells = set()

    def changed(self):
        return bool(self.top_added or self.top_removed or self.placed_added or self.placed_removed or self.cells)


def compare_cell(before, after, name, changes, is_top):
    old_shapes = before.shapes(name)
    new_shapes = after.shapes(name)
    for layer in set(old_shapes) | set(new_shapes):
        old = old_shapes.get(layer, Counter())
        new = new_shapes.get(layer, Counter())
        added = sum((new - old).values())
        removed = sum((old - new).values())
        if is_top:
            changes[layer].top_added += added
            changes[layer].top_removed += removed
        elif added or removed:
            changes[layer].cells.add(name)
    old_instances = before.instances(name)
    new_instances = after.instances(name)
    added = new_instances - old_instances
    removed = old_instances - new_instances
    for side, instances, sign in ((after, added, 1), (before, removed, -1)):
        for (child, _, _, size), count in instances.items():
            placements = count * size
            for layer, shapes in side.deep[child].items():
                if not is_top:
                    changes[layer].cells.add(name)
                elif sign > 0:
                    changes[layer].placed_added += shapes * placements
                else:
                    changes[layer].placed_removed += shapes * placements
    return added, removed


def by_cell(instances):
    cells = Counter()
    for (name, _, _, size), count in instances.items():
        cells[name] += count * size
    return cells


def report(args):
    names = layer_names(args.layer_table)
    before = Side(args.before)
    after = Side(args.after)
    if before.top.name != after.top.name:
        raise MaskError(f'top cells differ: {before.top.name} in {args.before}, {after.top.name} in {args.after}')
    if before.layout.dbu != after.layout.dbu:
        raise MaskError(f'database units differ: {before.layout.dbu} and {after.layout.dbu}')

    # definitions of the cells that both tops reach
    changes = defaultdict(Change)
    common = (before.reachable() | after.reachable()) & set(before.cells) & set(after.cells)
    common.discard(before.top.name)
    differing = sorted(name for name in common if before.digest(name) != after.digest(name))
    for name in differing:
        compare_cell(before, after, name, changes, is_top=False)

    # the top's own shapes and its placements
    added, removed = compare_cell(before, after, before.top.name, changes, is_top=True)

    layers = sorted(set(before.deep[before.top.name]) | set(after.deep[after.top.name]) | set(changes))
    changed = [layer for layer in layers if changes[layer].changed()]
    lines = [
        f'changed masks of {after.top.name}',
        f'before {args.before} sha256 {sha256(args.before)}',
        f'after  {args.after} sha256 {sha256(args.after)}',
        f'cells {len(before.cells)} and {len(after.cells)}, database unit {after.layout.dbu} um',
        '',
        'top +/- counts the top cell\'s own shapes, placed +/- the shapes that added or removed',
        'placements carry through their hierarchy, cells the other cell definitions that differ on the layer.',
        '',
        f'{"layer":<8} {"name":<22} {"changed":<8} {"top +":>8} {"top -":>8} {"placed +":>10} {"placed -":>10} {"cells":>6}',
    ]
    for layer in layers:
        change = changes[layer]
        label = f'{layer[0]}/{layer[1]}'
        lines.append(f'{label:<8} {names.get(layer, "(not in the table)"):<22} '
                     f'{"yes" if change.changed() else "no":<8} {change.top_added:>8} {change.top_removed:>8} '
                     f'{change.placed_added:>10} {change.placed_removed:>10} {len(change.cells):>6}')
    lines.append('')
    lines.append(f'placements in {after.top.name}: {sum(before.instances(before.top.name).values())} before, '
                 f'{sum(after.instances(after.top.name).values())} after, '
                 f'{sum(added.values())} added, {sum(removed.values())} removed')
    for label, instances in (('added', added), ('removed', removed)):
        for cell, count in sorted(by_cell(instances).items()):
            lines.append(f'{label} {cell} {count}')
    lines.append(f'cell definitions that differ: {" ".join(differing) if differing else "none"} '
                 f'({len(common)} compared)')
    only = sorted((set(before.cells) ^ set(after.cells)) & (before.reachable() | after.reachable()))
    lines.append(f'cells in one layout only: {" ".join(only) if only else "none"}')
    lines.append(f'changed layers: {len(changed)} of {len(layers)}: '
                 + (' '.join(names.get(layer, f'{layer[0]}/{layer[1]}') for layer in changed) or 'none'))
    text = '\n'.join(lines) + '\n'
    if args.out:
        Path(args.out).write_text(text)
    print(text, end='')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help='GDS before the change')
    parser.add_argument('--after', required=True, help='GDS after the change')
    parser.add_argument('--layer-table', action='append', required=True,
                        help='layer names from a KLayout .lyp or a stream layer map')
    parser.add_argument('--out', help='report file')
    args = parser.parse_args()
    try:
        return report(args)
    except (MaskError, OSError, ValueError) as error:
        print(f'FAIL {error}', file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())
