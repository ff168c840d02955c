#!/usr/bin/env python3
import argparse
import sys
import time

from liberty_cells import read_cells
from netlist import read_modules, drivers
from summary import Summary

GATED_SHARE_MINIMUM_PCT = 90.0


def source_net(net, driven, cells, instances):
    """The net ahead of a chain of buffers and inverters."""
    seen = set()
    while net in driven and net not in seen:
        seen.add(net)
        instance = instances[driven[net][0]]
        cell = cells[instance.cell]
        if not cell.is_buffer:
            break
        net = instance.connections[cell.inputs[0]][0]
    return net


def trace_clock(net, module, driven, cells, instances):
    """Clock gates between a flop's clock pin and the level's clock source, nearest first, and that source."""
    gates = []
    seen = set()
    while True:
        net = source_net(net, driven, cells, instances)
        if net in seen:
            return gates, 'loop'
        seen.add(net)
        if net not in driven:
            return gates, f'port {net}' if net in module.ports else 'undriven'
        instance = instances[driven[net][0]]
        if not cells[instance.cell].gating:
            return gates, f'{instance.cell} output'
        gates.append(instance)
        net = instance.connections['CLK'][0]


def level_counts(module, cells, root_enables):
    driven = drivers(module, cells)
    instances = {instance.name: instance for instance in module.instances}
    root_gates = set()
    counts = {'flops': 0, 'gated': 0, 'group_gated': 0}
    ungated_sources = {}
    for flop in module.instances:
        cell = cells.get(flop.cell)
        if cell is None or not cell.is_flop:
            continue
        gates, source = trace_clock(flop.connections[cell.clock_pin][0], module, driven, cells, instances)
        counts['flops'] += 1
        if not gates:
            ungated_sources[source] = ungated_sources.get(source, 0) + 1
            continue
        counts['gated'] += 1

        # A root gate takes the level's clock port and its enable straight from the sequencer's enable port.
        root = gates[-1]
        enable = source_net(root.connections['GATE'][0], driven, cells, instances)
        is_root = source.startswith('port') and enable in root_enables
        if is_root:
            root_gates.add(root.name)
        if len(gates) > 1 or not is_root:
            counts['group_gated'] += 1
    return counts, root_gates, ungated_sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--netlist', action='append', required=True, help='LEVEL=PATH, the top level first')
    parser.add_argument('--root-enable', action='append', default=[], help='port that enables a root clock gate')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    summary = Summary(arguments.out)
    started = time.time()
    with summary.checking():
        cells = read_cells(arguments.liberty)
        levels = []
        modules = {}
        for item in arguments.netlist:
            level, path = item.split('=', 1)
            found = read_modules(path)
            if level not in found:
                summary.fail(f'{path} has no module {level}')
            modules[level] = found[level]
            levels.append(level)

        totals = {}
        for level in levels:
            counts, roots, ungated = level_counts(modules[level], cells, set(arguments.root_enable))
            if counts['flops'] == 0:
                summary.fail(f'no flops found in {level}')
            totals[level] = counts
            summary.figure(f'flops_{level}', counts['flops'])
            summary.figure(f'flops_gated_{level}', counts['gated'])
            summary.figure(f'gated_share_{level}_pct', f"{100.0 * counts['gated'] / counts['flops']:.2f}")
            summary.figure(f'flops_group_gated_{level}', counts['group_gated'])
            summary.figure(f'group_gated_share_{level}_pct', f"{100.0 * counts['group_gated'] / counts['flops']:.2f}")
            summary.figure(f'root_gates_{level}', len(roots))
            summary.note(f'{level}: ungated flops by clock source: {ungated or "none"}')

        # whole block
        top = levels[0]
        block = dict(totals[top])
        for level in levels[1:]:
            copies = sum(1 for instance in modules[top].instances if instance.cell == level)
            if copies == 0:
                summary.fail(f'{top} holds no instance of {level}')
            summary.figure(f'instances_{level}', copies)
            for key in block:
                block[key] += copies * totals[level][key]
        share = 100.0 * block['gated'] / block['flops']
        summary.figure('flops_block', block['flops'])
        summary.figure('flops_gated_block', block['gated'])
        summary.figure('gated_share_block_pct', f'{share:.2f}')
        summary.figure('flops_group_gated_block', block['group_gated'])
        summary.figure('group_gated_share_block_pct', f"{100.0 * block['group_gated'] / block['flops']:.2f}")
        summary.figure('runtime_s', f'{time.time() - started:.1f}')
        if share < GATED_SHARE_MINIMUM_PCT:
            summary.fail(f'{share:.2f}% of flops behind a clock gate, below {GATED_SHARE_MINIMUM_PCT:.0f}%')
        summary.passed()
    sys.exit(summary.exit_code)


if __name__ == '__main__':
    main()
