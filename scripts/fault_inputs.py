#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from clock_gating import source_net
from liberty_cells import read_cells
from netlist import read_modules, drivers
from power_simulation import CELL_LIBERTY


def root_gate_on(source, target):
    """A partition copy whose root clock gate is enabled for good, so its clock runs while idle."""
    module = read_modules(source)['beam_partition']
    cells = read_cells(CELL_LIBERTY)
    driven = drivers(module, cells)
    instances = {instance.name: instance for instance in module.instances}
    roots = [instance for instance in module.instances if cells.get(instance.cell) and cells[instance.cell].gating
             and source_net(instance.connections['GATE'][0], driven, cells, instances) == 'seq_clock_enable']
    ties = [instance.connections['L_HI'][0] for instance in module.instances if instance.cell == 'sg13g2_tiehi']
    if len(roots) != 1 or not ties:
        sys.exit(f'{source}: {len(roots)} root gates on seq_clock_enable and {len(ties)} tie cells')
    enable = roots[0].connections['GATE'][0]
    text = open(source).read()
    pattern = re.compile(r'(\\?' + re.escape(roots[0].name) + r'\s*\([^;]*?\.GATE\()\\?' + re.escape(enable) + r'\s*(\))',
                         re.S)
    text, count = pattern.subn(lambda match: match.group(1) + '\\' + ties[0] + ' ' + match.group(2), text)
    if count != 1:
        sys.exit(f'{source}: root gate {roots[0].name} not rewritten')
    open(target, 'w').write(text)
    print(f'{target}: {roots[0].name} enabled by {ties[0]}')


def bypass_gates(source, target):
    """A copy in which every clock gate passes its clock, as a buffer."""
    text = open(source).read()
    pattern = re.compile(r'sg13g2_s?lgcp_1(\s+\S+\s*)\(([^;]*?)\);', re.S)

    def buffer(match):
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(2)))
        return f'sg13g2_buf_1{match.group(1)}(.A({pins["CLK"]}), .X({pins["GCLK"]}));'

    text, count = pattern.subn(buffer, text)
    if count == 0:
        sys.exit(f'{source}: no clock gates')
    open(target, 'w').write(text)
    print(f'{target}: {count} clock gates replaced by buffers')


def toggle_net(source, target, scope, net, toggles):
    """An activity file in which one net of one scope toggles."""
    stack = []
    done = False
    net_line = re.compile(r'^(\s*)\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\)) \(TC (\d+)\)\)$')
    with open(source) as reader, open(target, 'w') as writer:
        for line in reader:
            stripped = line.strip()
            match = net_line.match(line.rstrip('\n'))
            if stripped.startswith(('(SAIFILE', '(NET')):
                stack.append(None)
            elif stripped.startswith('(INSTANCE '):
                stack.append(stripped.split()[1])
            elif stripped == ')':
                stack.pop()
            elif match and '/'.join(name for name in stack if name) == scope \
                    and match.group(2).replace('\\[', '[').replace('\\]', ']') == net:
                line = f'{match.group(1)}({match.group(2)} {match.group(3)} (TC {int(match.group(4)) + toggles}))\n'
                done = True
            writer.write(line)
    if not done:
        sys.exit(f'{source}: no net {net} in {scope}')
    print(f'{target}: {scope}/{net} toggles {toggles} more times')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('root-gate-on')
    command.add_argument('source')
    command.add_argument('target')
    command = commands.add_parser('bypass-gates')
    command.add_argument('source')
    command.add_argument('target')
    command = commands.add_parser('toggle-net')
    command.add_argument('source')
    command.add_argument('target')
    command.add_argument('--scope', required=True)
    command.add_argument('--net', help='net of the scope')
    command.add_argument('--sram-pin', help='instead of --net, the net on this pin of the first SRAM of --netlist')
    command.add_argument('--netlist')
    command.add_argument('--toggles', type=int, default=2)
    arguments = parser.parse_args()
    if arguments.command == 'root-gate-on':
        root_gate_on(arguments.source, arguments.target)
    elif arguments.command == 'bypass-gates':
        bypass_gates(arguments.source, arguments.target)
    else:
        net = arguments.net
        if arguments.sram_pin:
            module = read_modules(arguments.netlist)['beam_partition']
            sram = next(instance for instance in module.instances if instance.cell.startswith('RM_IHPSG13'))
            net = sram.connections[arguments.sram_pin][0]
        toggle_net(arguments.source, arguments.target, arguments.scope, net, arguments.toggles)


if __name__ == '__main__':
    main()
