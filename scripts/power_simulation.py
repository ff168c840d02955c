import argparse
import concurrent.futures
import fcntl
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'scripts'))

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
CELL_LIBERTY = os.path.join(KIT, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')
SRAMS = ['RM_IHPSG13_1P_1024x64_c2_bm_bist', 'RM_IHPSG13_1P_64x64_c2_bm_bist']
SRAM_MODELS = ([os.path.join(KIT, 'sg13g2_sram', 'verilog', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v')]
               + [os.path.join(KIT, 'sg13g2_sram', 'verilog', f'{name}.v') for name in SRAMS])
BENCH = 'tb/escolar_fe_tb.sv'
HARNESS = 'tb/power/power_harness.sv'
REPLAY = ['tb/power/power.vlt', 'tb/power/power_replay.cpp']
SCRIPTS = ['cell_models.py', 'liberty_cells.py', 'netlist.py']

# window name, plusargs, prefix of the window figures that the bench prints
RUNS = [
    ('idle', ['+test=idle'], 'idle'),
    ('one_beam', ['+test=one_beam'], 'one_beam'),
    ('full_load', ['+test=workload'], 'full_load'),
]

COMMON_FLAGS = ['--timescale', '1ns/1ps', '--x-assign', '0', '--x-initial', '0', '-Wno-fatal', '-Wno-lint',
                '-Wno-style', '-Wno-TIMESCALEMOD', '-Wno-MULTIDRIVEN', '-Wno-COMBDLY', '-DFUNCTIONAL']
RECORD_FLAGS = ['--binary', '--timing', '--top-module', 'power_harness', '-o', 'power_record']
TIMEOUTS = {'build': 1800, 'rtl_run': 300, 'gate_run': 1800}  # seconds
REPLAY_FLAGS = ['--cc', '--exe', '--build', '--trace-saif', '--trace-underscore', '--top-module', 'escolar_fe', '-o', 'power_replay']


class RunError(Exception):
    pass


def digest(paths, extra=''):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                hasher.update(block)
    return hasher.hexdigest()


def run(command, log, timeout, cwd=ROOT):
    started = time.time()
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f'{os.path.basename(log)}: timed out after {timeout} s')
    if result.returncode != 0:
        raise RunError(f'{log}: exit code {result.returncode}')
    return time.time() - started


def current(stamp_path, stamp, *outputs):
    return (os.path.exists(stamp_path) and open(stamp_path).read() == stamp
            and all(os.path.exists(path) for path in outputs))


def rtl_files():
    with open(os.path.join(ROOT, 'design.json')) as handle:
        return json.load(handle)['files']


def kit_cells_in(paths):
    cells = set()
    for path in paths:
        with open(os.path.join(ROOT, path)) as handle:
            cells.update(re.findall(r'\b(sg13g2_\w+)\s', handle.read()))
    return sorted(cells)


def remembered(path, seconds=None):
    """Run time of a cached result, kept beside it, so a later check reports what the making took."""
    if seconds is not None:
        with open(path, 'w') as handle:
            handle.write(f'{seconds:.1f}')
        return seconds
    return float(open(path).read()) if os.path.exists(path) else 0.0


def build_model(folder, flags, sources, cell_arguments, binary_name, threads, timeout, log):
    """Cell models and a Verilator build over the given sources, unless the folder holds a current one."""
    os.makedirs(folder, exist_ok=True)
    inputs = [os.path.join(ROOT, path) if not os.path.isabs(path) else path for path in sources]
    inputs += SRAM_MODELS + [CELL_LIBERTY] + [os.path.join(ROOT, 'scripts', name) for name in SCRIPTS]
    version = subprocess.run(['verilator', '--version'], capture_output=True, text=True).stdout.strip()
    stamp = digest(inputs, ' '.join([version] + COMMON_FLAGS + flags + cell_arguments))
    binary = os.path.join(folder, 'obj', binary_name)
    stamp_path = os.path.join(folder, 'model.stamp')
    if current(stamp_path, stamp, binary):
        log(f'{folder}: model is current')
        return binary, stamp, remembered(stamp_path + '.seconds')
    if os.path.exists(stamp_path):
        os.remove(stamp_path)

    cells = os.path.join(folder, 'cells.v')
    run([sys.executable, os.path.join(ROOT, 'scripts', 'cell_models.py'), '--liberty', CELL_LIBERTY, '--out', cells]
        + cell_arguments + [item for name in SRAMS for item in ('--macro', name)],
        os.path.join(folder, 'cells.log'), 300)
    command = (['verilator'] + COMMON_FLAGS + flags + ['-j', str(threads), '--Mdir', os.path.join(folder, 'obj')]
               + [path for path in sources if path.endswith('.vlt')] + [cells] + SRAM_MODELS
               + [path for path in sources if not path.endswith('.vlt')])
    seconds = remembered(stamp_path + '.seconds', run(command, os.path.join(folder, 'build.log'), timeout))
    with open(stamp_path, 'w') as handle:
        handle.write(stamp)
    log(f'{folder}: model built in {seconds:.0f} s')
    return binary, stamp, seconds


def figures(log_path):
    found = {}
    passed = False
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r'FIGURE (\S+) (-?\d+)', line)
            if match:
                found[match.group(1)] = int(match.group(2))
            if line.strip() == 'BENCH PASS':
                passed = True
            if line.strip() == 'BENCH FAIL':
                passed = False
                break
    return found, passed


def capture(folder, netlists, threads, log, windows=None, timeouts=TIMEOUTS):
    """Activity of each window on the netlists, from the bench's traffic.

    The bench runs on the RTL under the recording harness, which gives the window figures and a record of every
    dut input and the settled outputs. The netlists then replay that record, their outputs are compared with it,
    and the activity of the window is captured. Returns {window: {'start': saif, 'window': saif, ...}} and times.
    Checks that share a folder wait for each other here, so a model is never built twice at once."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'lock'), 'w') as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return capture_locked(folder, netlists, threads, log, timeouts, windows)


def capture_locked(folder, netlists, threads, log, timeouts, windows_wanted):
    times = {}
    runs = [item for item in RUNS if windows_wanted is None or item[0] in windows_wanted]

    # RECORD ON THE RTL
    rtl = rtl_files()
    rtl_folder = os.path.join(folder, 'rtl')
    record_binary, record_stamp, times['rtl_build_s'] = build_model(
        rtl_folder, RECORD_FLAGS, rtl + [BENCH, HARNESS], [item for cell in kit_cells_in(rtl) for item in ('--cell', cell)],
        'power_record', threads, timeouts['build'], log)

    def record(item):
        name, plusargs, prefix = item
        path = os.path.join(rtl_folder, f'{name}.record')
        stamp_path = os.path.join(rtl_folder, f'{name}.stamp')
        stamp = f'{record_stamp} {" ".join(plusargs)}'
        run_log = os.path.join(rtl_folder, f'{name}.log')
        seconds = remembered(stamp_path + '.seconds')
        if not current(stamp_path, stamp, path, run_log):
            if os.path.exists(stamp_path):
                os.remove(stamp_path)
            seconds = remembered(stamp_path + '.seconds', run([record_binary] + plusargs + [f'+power_record={path}'],
                                                              run_log, timeouts['rtl_run']))
            with open(stamp_path, 'w') as handle:
                handle.write(stamp)
        found, passed = figures(run_log)
        if not passed:
            raise RunError(f'RTL run {name} did not pass, see {run_log}')
        start, end = found.get(f'{prefix}_start_ns'), found.get(f'{prefix}_end_ns')
        if start is None or end is None or end <= start:
            raise RunError(f'RTL run {name} printed no {prefix}_start_ns and {prefix}_end_ns window')
        return name, {'record': path, 'start_ns': start, 'end_ns': end, 'stamp': stamp, 'record_s': seconds}

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, len(runs))) as pool:
        windows = dict(pool.map(record, runs))
    for name, window in windows.items():
        times[f'record_{name}_s'] = window['record_s']
        log(f'window {name}: {window["start_ns"]} ns to {window["end_ns"]} ns')

    # REPLAY ON THE NETLISTS
    gate_folder = os.path.join(folder, 'gates')
    replay_binary, replay_stamp, times['gate_build_s'] = build_model(
        gate_folder, REPLAY_FLAGS, REPLAY + netlists, [item for path in netlists for item in ('--netlist', path)],
        'power_replay', threads, timeouts['build'], log)

    def replay(name):
        window = windows[name]
        prefix = os.path.join(gate_folder, name)
        result = {'start': prefix + '_start.saif', 'window': prefix + '_window.saif',
                  'start_ns': window['start_ns'], 'end_ns': window['end_ns'], 'seconds': 0.0}
        stamp = f'{replay_stamp} {window["stamp"]} {window["start_ns"]} {window["end_ns"]}'
        stamp_path = prefix + '.stamp'
        if current(stamp_path, stamp, result['start'], result['window']):
            result['seconds'] = remembered(stamp_path + '.seconds')
            return result
        if os.path.exists(stamp_path):
            os.remove(stamp_path)
        run_log = prefix + '.log'
        try:
            result['seconds'] = run([replay_binary, f'+power_record={window["record"]}', f'+activity_prefix={prefix}',
                                     f'+activity_start_ps={window["start_ns"] * 1000}',
                                     f'+activity_end_ps={window["end_ns"] * 1000}'], run_log, timeouts['gate_run'])
        except RunError:
            mismatch = [line.strip() for line in open(run_log) if line.startswith('REPLAY MISMATCH')]
            raise RunError(f'netlist replay of {name} failed: {mismatch[0] if mismatch else "see " + run_log}')
        remembered(stamp_path + '.seconds', result['seconds'])
        with open(stamp_path, 'w') as handle:
            handle.write(stamp)
        return result

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, len(runs))) as pool:
        futures = {name: pool.submit(replay, name) for name, _, _ in runs}
        for name, future in futures.items():
            results[name] = future.result()
            times[f'replay_{name}_s'] = results[name]['seconds']
            log(f'activity {name}: {results[name]["window"]}')
    return results, times


def replace_activity(results, replacements, log):
    """Activity given as WINDOW=START_SAIF,WINDOW_SAIF in place of the captured one, for a damaged input."""
    for item in replacements:
        window, files = item.split('=', 1)
        results[window]['start'], results[window]['window'] = files.split(',')
        log(f'activity of {window} replaced by {files}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True, help='partition first, then the top')
    parser.add_argument('--work', required=True)
    parser.add_argument('--window', action='append', help='windows to capture, all by default')
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()
    try:
        results, _ = capture(arguments.work, arguments.netlist, arguments.threads, print, arguments.window)
    except RunError as error:
        sys.exit(f'activity capture failed: {error}')
    for name, result in results.items():
        print(f'activity {name} {result["start"]},{result["window"]}')


if __name__ == '__main__':
    main()
