#!/usr/bin/env python3
import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from activity import read_window
from netlist import read_modules
from power_simulation import SRAMS, RunError, capture, replace_activity
from summary import Summary

SCOPE = 'TOP/escolar_fe'
SELECT_PINS = ('A_MEN', 'A_BIST_MEN')
CLOCK_PINS = ('A_CLK', 'A_BIST_CLK')


def pin_toggles(activity, scope, partition):
    """Toggles on the select and clock pins of every SRAM of one partition instance."""
    nets = activity.scopes.get(scope)
    if nets is None:
        raise RunError(f'activity has no scope {scope}')
    counts = {}
    for sram in partition.instances:
        if sram.cell not in SRAMS:
            continue
        for pin in SELECT_PINS + CLOCK_PINS:
            net = sram.connections.get(pin, [None])[0]
            if net is None:
                raise RunError(f'{sram.name} has no connection on {pin}')
            if net in ("1'b0", "1'b1"):
                counts[(sram.name, pin)] = 0
                continue
            if net not in nets:
                raise RunError(f'no activity for {scope}/{net} at {sram.name}/{pin}')
            counts[(sram.name, pin)] = nets[net][1]
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--partition-netlist', required=True)
    parser.add_argument('--disabled-beams', default='1,2,3', help='beams that the one-beam run leaves disabled')
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--activity', action='append', default=[], help='WINDOW=START_SAIF,WINDOW_SAIF')
    arguments = parser.parse_args()

    summary = Summary(arguments.out)
    started = time.time()
    with summary.checking(RunError):
        top = read_modules(arguments.top_netlist).get('escolar_fe')
        partition = read_modules(arguments.partition_netlist).get('beam_partition')
        if top is None or partition is None:
            summary.fail('netlists without escolar_fe or beam_partition')
        instances = [instance.name for instance in top.instances if instance.cell == partition.name]
        srams = [sram.name for sram in partition.instances if sram.cell in SRAMS]
        summary.figure('srams_per_partition', len(srams))
        if len(instances) != 4 or len(srams) != 5:
            summary.fail(f'{len(instances)} partitions with {len(srams)} SRAMs each, 4 with 5 expected')
        disabled = [f'u_beam{beam}' for beam in arguments.disabled_beams.split(',')]
        active = [instance for instance in instances if instance not in disabled]

        netlists = [arguments.partition_netlist, arguments.top_netlist]
        results, _ = capture(arguments.work, netlists, arguments.threads, summary.note)
        replace_activity(results, arguments.activity, summary.note)

        # idle: every partition; one beam: the disabled ones, and the active one as a control
        checked = {'idle': instances, 'one_beam_disabled': disabled}
        failures = []
        activities = {window: read_window(results[window]['start'], results[window]['window'])
                      for window in ('idle', 'one_beam')}
        for name, beams in checked.items():
            activity = activities['idle' if name == 'idle' else 'one_beam']
            selects = 0
            clocks = 0
            for beam in beams:
                for (sram, pin), toggles in pin_toggles(activity, f'{SCOPE}/{beam}', partition).items():
                    if toggles:
                        summary.note(f'{name}: {beam}/{sram}/{pin} toggles {toggles} times')
                    if pin in SELECT_PINS:
                        selects += toggles
                    else:
                        clocks += toggles
            summary.figure(f'sram_select_toggles_{name}', selects)
            summary.figure(f'sram_clock_toggles_{name}', clocks)
            if selects or clocks:
                failures.append(f'{selects} select and {clocks} clock toggles at the SRAMs in {name.replace("_", " ")}')

        # The active beam's selects must move, or the counts above prove nothing.
        control = sum(toggles for beam in active
                      for (sram, pin), toggles in pin_toggles(activities['one_beam'], f'{SCOPE}/{beam}',
                                                              partition).items() if pin in SELECT_PINS)
        summary.figure('sram_select_toggles_one_beam_active', control)
        summary.figure('runtime_s', f'{time.time() - started:.0f}')
        if control == 0:
            failures.append('no select toggles in the active beam either, so the activity is not credible')
        summary.conclude(failures)
    sys.exit(summary.exit_code)


if __name__ == '__main__':
    main()
