"""Reader for the flat, bit-blasted netlists that the layout flow writes."""

import re

# output pins of the kit's standard cells and of the bank
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'Z', 'S', 'CO', 'L_HI', 'L_LO'}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def plain(token):
    return token[1:] if token.startswith('\\') else token


def tokenize(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return TOKEN.findall(text)


def expression_bits(module, tokens):
    """Bits of a connection expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == '{':
        parts = []
        depth = 0
        current = []
        for token in tokens[1:-1]:
            if token == '{':
                depth += 1
            elif token == '}':
                depth -= 1
            if token == ',' and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(expression_bits(module, part))
        return bits
    name = plain(tokens[0])
    if "'" in name:
        width, value = name.split("'")
        base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
        number = int(value[1:].replace('_', ''), base)
        return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
    if len(tokens) >= 4 and tokens[1] == '[':
        if tokens[3] == ':':
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [f'{name}[{tokens[2]}]']
    return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokenize(handle.read())
        position = 0
        while position < len(tokens):
            if tokens[position] != 'module':
                position += 1
                continue
            module = Module(plain(tokens[position + 1]))
            position += 2
            while tokens[position] != ';':
                if tokens[position] not in '(),':
                    module.ports.append(plain(tokens[position]))
                position += 1
            position += 1
            while tokens[position] != 'endmodule':
                end = tokens.index(';', position)
                statement = tokens[position:end]
                position = end + 1
                read_statement(module, statement)
            modules[module.name] = module
            position += 1
    return modules


def read_statement(module, statement):
    keyword = statement[0]
    if keyword in ('input', 'output', 'inout', 'wire'):
        rest = statement[1:]
        width = None
        if rest and rest[0] == '[':
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ',':
                continue
            name = plain(token)
            if width is not None:
                module.widths[name] = width
            if keyword != 'wire':
                module.directions[name] = keyword
        return
    if keyword == 'assign':
        raise SystemExit(f'netlist: assign statements are not read ({module.name})')
    instance = Instance(plain(statement[1]), keyword)
    index = 3
    while index < len(statement):
        if statement[index] != '.':
            index += 1
            continue
        pin = statement[index + 1]
        depth = 0
        start = index + 3
        cursor = start
        while True:
            token = statement[cursor]
            if token == '(':
                depth += 1
            elif token == ')':
                if depth == 0:
                    break
                depth -= 1
            cursor += 1
        instance.pins[pin] = expression_bits(module, statement[start:cursor])
        index = cursor + 1
    module.instances[instance.name] = instance


def net_loads(module):
    """Map from each net to the (instance, pin, bit) triples that read it."""
    loads = {}
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS and len(bits) == 1:
                continue
            width = len(bits)
            for position, bit in enumerate(bits):
                loads.setdefault(bit, []).append((instance, pin, width - 1 - position))
    return loads
