import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*^\'\[\]:&|]+|[(){};,\n]', re.S)
COMMENT = re.compile(r'/\*.*?\*/', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(path):
    with open(path) as handle:
        text = COMMENT.sub(' ', handle.read()).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token in (';', '\n'):
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ''

        # An attribute may end at its line without a semicolon.
        # simple attribute
        if following == ':':
            value = []
            position += 2
            while tokens[position] not in (';', '}', '\n'):
                value.append(tokens[position])
                position += 1
            stack[-1].attributes[name] = unquote(' '.join(value))
            continue

        # group or complex attribute
        if following == '(':
            arguments = []
            position += 2
            while tokens[position] != ')':
                if tokens[position] not in (',', '\n'):
                    arguments.append(unquote(tokens[position]))
                position += 1
            position += 1
            while position + 1 < len(tokens) and tokens[position] == '\n' and tokens[position + 1] == '{':
                position += 1
            if position < len(tokens) and tokens[position] == '{':
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, arguments)
            continue
        raise ValueError(f'{path}: unexpected token {token!r} near token {position}')
    if len(stack) != 1:
        raise ValueError(f'{path}: group {stack[-1].kind} is not closed')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ValueError(f'{path}: expected one library group')
    return libraries[0]


class Cell:
    def __init__(self, group, types):
        self.name = group.arguments[0]
        self.pins = {}
        self.buses = {}
        self.functions = {}
        for pin in group.children('pin'):
            for name in pin.arguments:
                direction = pin.attributes.get('direction', '')
                self.pins[name] = direction
                if 'function' in pin.attributes and direction == 'output':
                    self.functions[name] = pin.attributes['function']
        for bus in group.children('bus'):
            for name in bus.arguments:
                self.pins[name] = bus.attributes.get('direction', '')
                self.buses[name] = types[bus.attributes['bus_type']]
        self.storage = None
        for kind in ('ff', 'latch'):
            for storage in group.children(kind):
                self.storage = (kind, storage.arguments, storage.attributes)
        self.gating = group.attributes.get('clock_gating_integrated_cell')
        self.inputs = [pin for pin, direction in self.pins.items() if direction == 'input']
        self.outputs = [pin for pin, direction in self.pins.items() if direction in ('output', 'inout')]

    @property
    def is_flop(self):
        return self.storage is not None and self.storage[0] == 'ff'

    @property
    def clock_pin(self):
        if self.is_flop:
            return self.storage[2]['clocked_on'].strip('!() ')
        if self.gating:
            return 'CLK'
        return None

    @property
    def is_buffer(self):
        return (self.storage is None and not self.gating and len(self.inputs) == 1 and len(self.outputs) == 1
                and self.functions.get(self.outputs[0], '').replace(' ', '') in (self.inputs[0], f'!({self.inputs[0]})',
                                                                                f'!{self.inputs[0]}'))


def read_cells(path):
    library = parse(path)
    types = {group.arguments[0]: (int(group.attributes['bit_from']), int(group.attributes['bit_to']))
             for group in library.children('type')}
    return {cell.name: cell for cell in (Cell(group, types) for group in library.children('cell'))}


def pin_bits(cell, pin, count):
    """Names of the bits of a pin, in the order of a connection list."""
    if pin not in cell.buses:
        return [pin] if count == 1 else None
    first, last = cell.buses[pin]
    step = -1 if first >= last else 1
    bits = [f'{pin}[{index}]' for index in range(first, last + step, step)]
    return bits if len(bits) == count else None
