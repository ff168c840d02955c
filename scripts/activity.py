import re

NET_LINE = re.compile(r'^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$')
INSTANCE_LINE = re.compile(r'^\s*\(INSTANCE (\S+)\s*$')
DURATION_LINE = re.compile(r'^\(DURATION (\d+)\)')
TIMESCALE_LINE = re.compile(r'^\(TIMESCALE (\d+)(\w+)\)')
UNITS = {'ps': 1e-12, 'ns': 1e-9, 'us': 1e-6, 'fs': 1e-15}


class Activity:
    """Toggle counts and high times of every traced bit, by scope path."""

    def __init__(self):
        self.scopes = {}
        self.duration = 0
        self.timescale = 1e-12

    def net(self, scope, name):
        return self.scopes.get(scope, {}).get(name)


def net_key(name):
    # The writer escapes the brackets of a vector bit; a flat netlist name keeps them bare. Both name one bit.
    return name.replace('\\[', '[').replace('\\]', ']')


def read_saif(path):
    activity = Activity()
    stack = []
    in_net = False
    with open(path) as handle:
        for line in handle:
            match = NET_LINE.match(line)
            if match:
                name, _, high, toggles = match.groups()
                activity.scopes.setdefault('/'.join(stack), {})[net_key(name)] = (int(high), int(toggles))
                continue
            stripped = line.strip()
            match = INSTANCE_LINE.match(line)
            if match:
                stack.append(match.group(1))
                continue
            if stripped == '(NET':
                in_net = True
                continue
            if stripped == ')':
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                continue
            match = DURATION_LINE.match(stripped)
            if match:
                activity.duration = int(match.group(1))
                continue
            match = TIMESCALE_LINE.match(stripped)
            if match:
                activity.timescale = int(match.group(1)) * UNITS[match.group(2)]
                continue
            if stripped.startswith(('//', '(SAIFILE', '(SAIFVERSION', '(DIRECTION', '(PROGRAM_NAME', '(DIVIDER')):
                continue
            if stripped == '':
                continue
            raise ValueError(f'{path}: line not understood: {stripped[:80]}')
    if stack or in_net:
        raise ValueError(f'{path}: unbalanced scopes')
    if activity.duration <= 0:
        raise ValueError(f'{path}: no DURATION')
    return activity


def read_window(start_path, window_path):
    """Activity over the window alone.

    The start file is written and closed at the window start, the window file opened at the same instant and
    closed at its end, and both count the value of a bit at open as one toggle when it is high. The difference
    removes that count, and the window length replaces the absolute end time."""
    start = read_saif(start_path)
    window = read_saif(window_path)
    result = Activity()
    result.timescale = window.timescale
    result.duration = window.duration - start.duration
    if result.duration <= 0 or start.timescale != window.timescale:
        raise ValueError(f'{window_path}: window does not follow {start_path}')
    for scope, nets in window.scopes.items():
        opening = start.scopes.get(scope, {})
        corrected = {}
        for name, (high, toggles) in nets.items():
            if name not in opening:
                raise ValueError(f'{start_path}: {scope}/{name} missing')
            corrected[name] = (high, toggles - opening[name][1])
        result.scopes[scope] = corrected
    return result
