"""Readers for the parts of LEF and DEF files that the layout checks need."""

import re


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ''
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.supply_rects = {}

    def signal_pin_centre(self):
        points = [centre for use, centre in self.pins.values() if use == 'SIGNAL' and centre]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        use = 'SIGNAL'
        boxes = []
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
                elif words[0] == 'CLASS' and pin is None:
                    macro.cls = ' '.join(word for word in words[1:] if word != ';')
                elif words[0] == 'SIZE':
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == 'PIN':
                    pin = words[1]
                    use = 'SIGNAL'
                    boxes = []
                elif pin is not None and words[0] == 'USE':
                    use = words[1]
                elif pin is not None and words[0] == 'RECT':
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    boxes.append(((x1 + x2) / 2, (y1 + y2) / 2))
                    if use in ('POWER', 'GROUND'):
                        macro.supply_rects.setdefault(pin, []).append((x1, y1, x2, y2))
                elif pin is not None and words[:2] == ['END', pin]:
                    centre = None
                    if boxes:
                        centre = (sum(x for x, _ in boxes) / len(boxes), sum(y for _, y in boxes) / len(boxes))
                    macro.pins[pin] = (use, centre)
                    pin = None
                elif words[:2] == ['END', macro.name]:
                    macro = None
    return macros


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wire_layers = set()
        self.special_vias = {}
        self.via_layers = {}


def _statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    design = Design()
    section = None
    body = []
    with open(path) as handle:
        lines = handle.readlines()

    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        index += 1
        if not words:
            continue
        if section is None:
            if words[0] == 'UNITS':
                design.dbu = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(word) for word in re.findall(r'-?\d+', line)]
                design.die = tuple(value / design.dbu for value in numbers[:4])
            elif words[0] == 'ROW':
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11])
                design.rows.append((x / design.dbu, y / design.dbu, count_x * count_y, step_x / design.dbu))
            elif words[0] in ('VIAS', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'NETS', 'SPECIALNETS'):
                section = words[0]
                body = []
            continue
        if words[:2] == ['END', section]:
            _parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    return design


def _parse_section(design, section, body):
    scale = design.dbu
    for statement in _statements(body):
        if not statement.startswith('-'):
            continue
        words = statement.split()
        if section == 'VIAS':
            layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', statement)
            if layers:
                design.via_layers[words[1]] = (layers.group(1), layers.group(3))
        elif section == 'COMPONENTS':
            match = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
            status, x, y, orient = ('UNPLACED', 0, 0, 'N')
            if match:
                status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            name = unescape(words[1])
            design.components[name] = Component(name, words[2], status, x / scale, y / scale, orient)
        elif section == 'PINS':
            name = unescape(words[1])
            layer = re.search(r'\+ LAYER (\S+)', statement)
            placed = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', statement)
            special = '+ SPECIAL' in statement
            design.pins[name] = {
                'layer': layer.group(1) if layer else None,
                'x': int(placed.group(2)) / scale if placed else None,
                'y': int(placed.group(3)) / scale if placed else None,
                'special': special,
            }
        elif section == 'BLOCKAGES':
            kind = words[1]
            for rect in re.findall(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement):
                design.blockages.append((kind, tuple(int(value) / scale for value in rect)))
        elif section == 'SPECIALNETS':
            name = unescape(words[1])
            for x, y, via in re.findall(r'\( (-?\d+) (-?\d+) \) (\S+)', statement):
                design.special_vias.setdefault(name, []).append((via, int(x) / scale, int(y) / scale))
        elif section == 'NETS':
            name = unescape(words[1])
            pins = []
            head = statement.split(' + ')[0]
            for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head):
                pins.append((unescape(inst), pin))
            design.nets[name] = pins
            for layer in re.findall(r'(?:ROUTED|NEW) (\S+)', statement):
                design.wire_layers.add(layer)
    return design


def placed_box(component, macro):
    """Placed bounding box of a component; DEF places its lower-left corner."""
    if component.orient in ('N', 'S', 'FN', 'FS'):
        width, height = macro.width, macro.height
    else:
        width, height = macro.height, macro.width
    return (component.x, component.y, component.x + width, component.y + height)


def transform(component, macro, point):
    """A point of the master in the placed design."""
    x, y = point
    width, height = macro.width, macro.height
    rotations = {
        'N': (x, y),
        'S': (width - x, height - y),
        'W': (height - y, x),
        'E': (y, width - x),
        'FN': (width - x, y),
        'FS': (x, height - y),
        'FW': (height - y, width - x),
        'FE': (y, x),
    }
    local_x, local_y = rotations[component.orient]
    return (component.x + local_x, component.y + local_y)
