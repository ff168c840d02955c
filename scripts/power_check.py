#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from activity import read_window
from liberty_cells import read_cells
from netlist import read_modules, drivers, port_bits
from power_simulation import CELL_LIBERTY, KIT, ROOT, SRAMS, RunError, capture, replace_activity
from summary import Summary

IDLE_LIMIT_PCT = 15.0
ONE_BEAM_LIMIT_PCT = 38.0
ANNOTATED_MINIMUM_PCT = 98.0
SPEF_UNMATCHED_LIMIT = 100
SCOPE = 'TOP/escolar_fe'
CLOCK_PORTS = ('clk', 'ring_clk')


def escaped(name):
    # A flat name keeps its dividers, which the path syntax must not read as hierarchy.
    return name.replace('/', '\\/')


def write_annotation(activity, top, partition, cells, path):
    """Activity of every net, set on its driving pin. Returns the counts of driven and annotated nets, and the
    driven nets that the activity lacks."""
    seconds = activity.duration * activity.timescale
    levels = [(top, SCOPE, '')]
    levels += [(partition, f'{SCOPE}/{instance.name}', f'{instance.name}/')
               for instance in top.instances if instance.cell == partition.name]
    driven_count = 0
    annotated = 0
    missing = []
    with open(path, 'w') as handle:
        for module, scope, prefix in levels:
            nets = activity.scopes.get(scope)
            if nets is None:
                raise RunError(f'activity has no scope {scope}')
            driven = drivers(module, cells)

            # top-level inputs
            if module is top:
                for port, (direction, _) in module.ports.items():
                    if direction == 'input' and port not in CLOCK_PORTS:
                        for bit in port_bits(module, port):
                            driven[bit] = None

            for net, driver in driven.items():
                driven_count += 1
                if net not in nets:
                    missing.append(f'{prefix}{net}')
                    continue
                high, toggles = nets[net]
                pin = f'{prefix}{escaped(driver[0])}/{driver[1]}' if driver else net
                handle.write(f'activity {{{pin}}} {toggles / seconds:.6g} {high / activity.duration:.6g}\n')
                annotated += 1
    return driven_count, annotated, missing


def resolve_parasitics(level, value, db, lefs, folder, log):
    """A SPEF as given, or made here from the level's database by extraction or as a placement estimate."""
    if value.endswith('.spef'):
        if not os.path.exists(value):
            raise RunError(f'{level} parasitics {value} missing')
        return value
    if value not in ('extract', 'estimate'):
        raise RunError(f'{level} parasitics must be a SPEF, extract or estimate, not {value}')
    if not os.path.exists(db):
        raise RunError(f'{level} database {db} missing for {value}')
    os.makedirs(folder, exist_ok=True)
    name = os.path.basename(db).rsplit('.', 1)[0]
    target = os.path.join(folder, f'{name}_typ.spef' if value == 'extract' else f'{name}_estimate.tcl')
    if os.path.exists(target) and os.path.getmtime(target) > os.path.getmtime(db):
        return target
    if os.path.exists(target):
        os.remove(target)
    log_path = target + '.log'
    if value == 'extract':
        environment = dict(os.environ, EXTRACT_LEFS=' '.join(lefs), EXTRACT_DB=db, EXTRACT_SPEF=target + '.partial')
        command = ['openroad', '-exit', '-no_init', os.path.join(ROOT, 'scripts', 'extract_parasitics.tcl')]
    else:
        environment = dict(os.environ)
        command = (['openroad', '-python', '-exit', '-no_init', os.path.join(ROOT, 'scripts', 'net_loads.py'),
                    '--db', db, '--out', target + '.partial'] + [item for lef in lefs for item in ('--lef', lef)])
    with open(log_path, 'w') as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800)
        except subprocess.TimeoutExpired:
            raise RunError(f'{level} {value} timed out, see {log_path}')
    if result.returncode != 0 or not os.path.exists(target + '.partial'):
        raise RunError(f'{level} {value} failed, see {log_path}')
    os.rename(target + '.partial', target)
    log(f'{level} parasitics made by {value} from {db}')
    return target


def instance_totals(path):
    """Instance name to total power in W, from report_power -instances -format json."""
    text = open(path).read()
    found = re.findall(r'"name": "((?:[^"\\]|\\.)*)",[^}]*?"total": ([-+0-9.eE]+|-?nan|NaN)', text)
    if text.count('"name"') != len(found):
        raise RunError(f'{path}: instance powers not understood')
    return {name.replace('\\', ''): float(total) for name, total in found}


def run_sta(folder, name, netlists, liberty_files, parasitics, activity_file, level_instances, sram_instances,
            timeout):
    script = os.path.join(folder, f'{name}.tcl')
    report_json = os.path.join(folder, f'{name}_power.json')
    levels_json = os.path.join(folder, f'{name}_levels.json')
    sram_json = os.path.join(folder, f'{name}_sram.json')
    with open(script, 'w') as handle:
        handle.write(f'set liberty_files {{{" ".join(liberty_files)}}}\n')
        handle.write(f'set netlists {{{" ".join(netlists)}}}\n')
        handle.write('set top escolar_fe\n')
        handle.write(f'set parasitics {{{" ".join(f"{{{path}}} {{{instance}}}" for path, instance in parasitics)}}}\n')
        handle.write(f'set activity_file {activity_file}\n')
        handle.write(f'set report_json {report_json}\n')
        handle.write(f'set sram_json {sram_json}\n')
        handle.write(f'set levels_json {levels_json}\n')
        handle.write(f'set sram_instances {{{" ".join("{" + item + "}" for item in sram_instances)}}}\n')
        handle.write(f'set level_instances {{{" ".join(level_instances)}}}\n')
        handle.write(f'source {os.path.join(ROOT, "scripts", "power_analysis.tcl")}\n')
    log = os.path.join(folder, f'{name}.log')
    started = time.time()
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(['sta', '-no_init', '-exit', script], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f'{name}: sta timed out after {timeout} s')
    text = open(log).read()
    if result.returncode != 0 or re.search(r'^Error', text, re.M):
        raise RunError(f'{name}: sta failed, see {log}')
    counts = {key: int(value) for key, value in
              re.findall(r'^(activity pins set|activity pins not found|wire loads not found): (\d+)', text, re.M)}
    if len(counts) != 3:
        raise RunError(f'{name}: annotation counts missing in {log}')
    counts['spef names not found'] = len(re.findall(r'^Warning 1650:', text, re.M))
    with open(report_json) as handle:
        power = json.load(handle)
    power['levels'] = instance_totals(levels_json)
    power['srams'] = instance_totals(sram_json)
    return power, counts, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--partition-netlist', required=True)
    parser.add_argument('--top-parasitics', required=True, help='a SPEF, extract or estimate')
    parser.add_argument('--partition-parasitics', required=True, help='a SPEF, extract or estimate')
    parser.add_argument('--top-db', help='database for extract or estimate')
    parser.add_argument('--partition-db', help='database for extract or estimate')
    parser.add_argument('--lef', action='append', default=[], help='LEF read ahead of a database')
    parser.add_argument('--work', required=True, help='folder for the simulations')
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--activity', action='append', default=[],
                        help='WINDOW=START_SAIF,WINDOW_SAIF to use instead of simulating (for a damaged input)')
    arguments = parser.parse_args()

    summary = Summary(arguments.out)
    started = time.time()
    with summary.checking(RunError):
        for path in (arguments.top_netlist, arguments.partition_netlist):
            if not os.path.exists(path):
                summary.fail(f'missing input {path}')

        # PARASITICS
        made = os.path.join(arguments.work, 'parasitics')
        top_parasitics = resolve_parasitics('top', arguments.top_parasitics, arguments.top_db or '', arguments.lef,
                                            made, summary.note)
        partition_parasitics = resolve_parasitics('partition', arguments.partition_parasitics,
                                                  arguments.partition_db or '', arguments.lef, made, summary.note)

        # ACTIVITY
        netlists = [arguments.partition_netlist, arguments.top_netlist]
        results, times = capture(arguments.work, netlists, arguments.threads, summary.note)
        replace_activity(results, arguments.activity, summary.note)
        for key, value in times.items():
            summary.figure(key, f'{value:.0f}')

        summary.note('activity: the bench runs on the RTL and its port traffic is replayed on the netlists with their '
                     'outputs compared; zero-delay simulation, so glitches are not counted')

        # ANNOTATION
        cells = read_cells(CELL_LIBERTY)
        sram_libraries = [os.path.join(KIT, 'sg13g2_sram', 'lib', f'{name}_typ_1p20V_25C.lib') for name in SRAMS]
        for path in sram_libraries:
            cells.update(read_cells(path))
        top = read_modules(arguments.top_netlist).get('escolar_fe')
        partition = read_modules(arguments.partition_netlist).get('beam_partition')
        if top is None or partition is None:
            summary.fail('netlists without escolar_fe or beam_partition')
        instances = [instance.name for instance in top.instances if instance.cell == partition.name]
        if len(instances) != 4:
            summary.fail(f'{len(instances)} partition instances in the top, 4 expected')
        srams = [f'{instance}/{escaped(sram.name)}' for instance in instances
                 for sram in partition.instances if sram.cell in SRAMS]

        folder = os.path.join(arguments.out, 'analysis')
        os.makedirs(folder, exist_ok=True)
        extracted = {}
        parasitics = []
        for path, level, targets in ((partition_parasitics, 'partition', instances), (top_parasitics, 'top', [''])):
            extracted[level] = path.endswith('.spef')
            parasitics += [(os.path.abspath(path), target) for target in targets]
            summary.note(f'{level} parasitics: {"extracted, " if extracted[level] else "placement estimate, "}{path}')
            summary.figure(f'parasitics_{level}_extracted', int(extracted[level]))

        jobs = {}
        for window, result in results.items():
            activity = read_window(result['start'], result['window'])
            annotation = os.path.join(folder, f'{window}_activity.tcl')
            driven, annotated, missing = write_annotation(activity, top, partition, cells, annotation)
            share = 100.0 * annotated / driven
            summary.figure(f'window_{window}_cycles', round(activity.duration * activity.timescale / 10e-9))
            summary.figure(f'annotated_{window}_pct', f'{share:.2f}')
            if missing:
                summary.note(f'{window}: {len(missing)} driven nets without activity, such as {missing[:5]}')
            if share < ANNOTATED_MINIMUM_PCT:
                summary.fail(f'{window}: activity on {share:.1f}% of driven nets, below {ANNOTATED_MINIMUM_PCT}%')
            jobs[window] = annotation

        # POWER
        liberty_files = [CELL_LIBERTY] + sram_libraries
        sta_netlists = [os.path.abspath(path) for path in netlists]
        power = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.threads, 3)) as pool:
            futures = {window: pool.submit(run_sta, folder, window, sta_netlists, liberty_files, parasitics,
                                           annotation, instances, srams, 1800)
                       for window, annotation in jobs.items()}
            for window, future in futures.items():
                report, counts, seconds = future.result()
                summary.figure(f'sta_{window}_s', f'{seconds:.0f}')
                summary.figure(f'spef_nets_not_found_{window}', counts['spef names not found'])
                if counts['spef names not found'] > SPEF_UNMATCHED_LIMIT:
                    summary.fail(f'{window}: {counts["spef names not found"]} SPEF nets not in the netlists, '
                                 'so the parasitics belong to another run')
                if counts['activity pins not found'] or counts['wire loads not found']:
                    summary.fail(f'{window}: {counts["activity pins not found"]} annotated pins and '
                                 f'{counts["wire loads not found"]} wire loads not found in the design')
                power[window] = report

        for window in ('full_load', 'one_beam', 'idle'):
            report = power[window]
            total = report['Total']['total'] * 1e3
            macro = report['Macro']['total'] * 1e3
            pad = report['Pad']['total'] * 1e3
            cells_mw = total - macro - pad
            power[window]['cells_mw'] = cells_mw
            summary.figure(f'power_{window}_cells_mw', f'{cells_mw:.3f}')
            summary.figure(f'power_{window}_sram_mw', f'{macro:.3f}')
            summary.figure(f'power_{window}_clock_mw', f'{report["Clock"]["total"] * 1e3:.3f}')
            summary.figure(f'power_{window}_leakage_mw', f'{report["Total"]["leakage"] * 1e3:.4f}')

            # by level: a partition's own cells are its total less its SRAMs
            sram_sum = sum(report['srams'].values()) * 1e3
            if abs(sram_sum - macro) > 1e-3 * max(macro, 1e-3):
                summary.fail(f'{window}: SRAM instances give {sram_sum:.3f} mW against {macro:.3f} mW of macros')
            partitions_mw = 0.0
            for instance in instances:
                own = report['levels'][instance] * 1e3 - sum(
                    value for sram, value in report['srams'].items() if sram.startswith(instance + '/')) * 1e3
                partitions_mw += own
                summary.figure(f'power_{window}_{instance.replace("u_", "")}_cells_mw', f'{own:.3f}')
            summary.figure(f'power_{window}_top_cells_mw', f'{cells_mw - partitions_mw:.3f}')
        full = power['full_load']['cells_mw']
        if full <= 0.0:
            summary.fail('full-load standard-cell power is not positive')
        idle_ratio = 100.0 * power['idle']['cells_mw'] / full
        one_beam_ratio = 100.0 * power['one_beam']['cells_mw'] / full
        summary.figure('ratio_idle_full_load_pct', f'{idle_ratio:.2f}')
        summary.figure('ratio_one_beam_full_load_pct', f'{one_beam_ratio:.2f}')
        summary.figure('runtime_s', f'{time.time() - started:.0f}')

        failures = []
        if idle_ratio > IDLE_LIMIT_PCT:
            failures.append(f'idle at {idle_ratio:.1f}% of full load, over {IDLE_LIMIT_PCT:.0f}%')
        if one_beam_ratio > ONE_BEAM_LIMIT_PCT:
            failures.append(f'one beam at {one_beam_ratio:.1f}% of full load, over {ONE_BEAM_LIMIT_PCT:.0f}%')
        summary.conclude(failures)
    sys.exit(summary.exit_code)


if __name__ == '__main__':
    main()
