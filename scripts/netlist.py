import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def bare(name):
    # An escaped name keeps its text without the backslash, as the tools print it.
    return name[1:] if name.startswith('\\') else name


def expand(tokens):
    """Bits of a connection expression, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in '{},':
            position += 1
            continue
        if position + 4 < len(tokens) and tokens[position + 1] == '[' and tokens[position + 3] == ':':
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            bits += [f'{bare(token)}[{index}]' for index in range(high, low + step, step)]
            position += 6
            continue
        if position + 3 < len(tokens) and tokens[position + 1] == '[' and tokens[position + 3] == ']':
            bits.append(f'{bare(token)}[{tokens[position + 2]}]')
            position += 4
            continue
        bits.append(bare(token))
        position += 1
    return bits


def read_modules(path):
    with open(path) as handle:
        tokens = TOKEN.findall(COMMENT.sub(' ', handle.read()))
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            module = Module(bare(tokens[position + 1]))
            modules[module.name] = module
            position = tokens.index(';', position) + 1
            continue
        if token == 'endmodule':
            module = None
            position += 1
            continue
        end = tokens.index(';', position)
        statement = tokens[position:end]
        position = end + 1
        if module is None:
            raise ValueError(f'{path}: statement outside a module: {" ".join(statement[:6])}')
        keyword = statement[0]
        if keyword in ('input', 'output', 'inout'):
            width = None
            names = statement[1:]
            if names and names[0] == '[':
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name != ',':
                    module.ports[bare(name)] = (keyword, width)
        elif keyword in ('wire', 'supply0', 'supply1', 'tri'):
            continue
        elif keyword == 'assign':
            equals = statement.index('=')
            module.assigns.append((expand(statement[1:equals]), expand(statement[equals + 1:])))
        else:
            cell, name = keyword, bare(statement[1])
            connections = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == '.':
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 2
                    scan = start
                    while True:
                        if statement[scan] == '(':
                            depth += 1
                        elif statement[scan] == ')':
                            depth -= 1
                            if depth == 0:
                                break
                        scan += 1
                    connections[pin] = expand(statement[start + 1:scan])
                    index = scan + 1
                else:
                    index += 1
            module.instances.append(Instance(cell, name, connections))
    return modules


def port_bits(module, port):
    direction, width = module.ports[port]
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f'{port}[{index}]' for index in range(high, low + step, step)]


def drivers(module, cells):
    """Net bit to its driving leaf pin (instance, pin), for cells with a Liberty view."""
    from liberty_cells import pin_bits
    driven = {}
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        for pin, bits in instance.connections.items():
            if cell.pins.get(pin) not in ('output', 'inout'):
                continue
            names = pin_bits(cell, pin, len(bits))
            if names is None:
                raise ValueError(f'{module.name}: {instance.name}/{pin} has {len(bits)} bits')
            for net, name in zip(bits, names):
                if net and "'" not in net:
                    driven[net] = (instance.name, name)
    return driven
