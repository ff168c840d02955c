import argparse
import pathlib
import re
import shutil
import sys
import time

from timing_sessions import (braced, conclude, empty_folder, finished_figures, pairs, resolved, run_sessions,
                             session_file)

CHECKS = ["setup", "hold", "recovery", "removal"]
BOUNDARY = ["into_partitions", "out_of_partitions"]

# Warnings of the SPEF reader for a name that the netlist lacks.
UNMATCHED_NAME = re.compile(r"^Warning 16(4[7-9]|5[0-7]):")
WARNING = re.compile(r"^Warning\b")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--partition-clocks", nargs="+", default=["clk"])
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--memories", nargs="*", default=[])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--partition-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--unmatched-limit", type=int, default=0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=540)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def judge(name, figures, instances):
    """Summary lines, negative slacks and failures of one session's figures."""
    summary = []
    negative = []
    failures = []
    for check in CHECKS:
        if figures[f"{check}_wns_ns"] == "none":
            if check in ("setup", "hold"):
                failures.append(f"{name} has no {check} path")
            continue
        wns = float(figures[f"{check}_wns_ns"])
        summary.append(f"figure {name}_{check}_wns_ns {wns:.3f}")
        summary.append(f"figure {name}_{check}_tns_ns {float(figures[f'{check}_tns_ns']):.3f}")
        summary.append(f"figure {name}_{check}_violations {figures[f'{check}_violations']}")
        if wns < 0:
            negative.append(f"{name}_{check}_wns_ns {wns:.3f}")
    for direction in BOUNDARY:
        for check in ("setup", "hold"):
            key = f"{direction}_{check}_wns_ns"
            if figures[key] == "none":
                failures.append(f"{name} has no {check} path {direction.replace('_', ' ')}")
                continue
            summary.append(f"figure {name}_{key} {float(figures[key]):.3f}")
    for instance in instances:
        key = f"{instance}_register_offset_ns"
        summary.append(f"figure {name}_{key} {float(figures[key]):.3f}")
    return summary, negative, failures


def main():
    options = arguments()
    out = empty_folder(options.out)
    summary = []
    failures = []

    def finish():
        return conclude(out, summary, failures)

    # INPUTS
    top_spef = pairs(options.top_spef, "--top-spef", "flat timing")
    partition_spef = pairs(options.partition_spef, "--partition-spef", "flat timing")
    liberty = pairs(options.liberty, "--liberty", "flat timing")
    sdc = pairs(options.sdc, "--sdc", "flat timing")
    if shutil.which("sta") is None:
        failures.append("sta is not installed")
        return finish()
    missing = [options.top_netlist, options.partition_netlist]
    for corner in options.corners:
        for kind, files in (("top SPEF", top_spef), ("partition SPEF", partition_spef), ("Liberty", liberty)):
            if corner not in files:
                failures.append(f"no {kind} for the {corner} corner")
        missing += top_spef.get(corner, []) + partition_spef.get(corner, []) + liberty.get(corner, [])
    for files in sdc.values():
        missing += files
    missing = [path for path in missing if not pathlib.Path(path).is_file()]
    if missing:
        failures.append("missing " + " ".join(missing))
    if not sdc:
        failures.append("no mode given")
    if failures:
        return finish()

    # SESSIONS
    root = pathlib.Path.cwd().resolve()
    sessions = {}
    for mode, files in sdc.items():
        mode_sdc = files[-1]
        for corner in options.corners:
            name = f"{mode}_{corner}"
            folder = out / name
            folder.mkdir()
            settings = {
                "top": options.top,
                "partition": options.partition,
                "instances": braced(" ".join(options.instances)),
                "partition_clocks": braced(" ".join(options.partition_clocks)),
                "core_clock": braced(options.core_clock),
                "memories": braced(" ".join(options.memories)),
                "libraries": "[list " + " ".join(resolved(path) for path in liberty[corner]) + "]",
                "top_netlist": resolved(options.top_netlist),
                "partition_netlist": resolved(options.partition_netlist),
                "top_spef": resolved(top_spef[corner][-1]),
                "partition_spef": resolved(partition_spef[corner][-1]),
                "sdc": resolved(mode_sdc),
                "root": braced(root),
                "out": resolved(folder),
            }
            session_file(folder, "flat", settings, "flat_timing.tcl")
            sessions[name] = (mode, corner, folder)

    start = time.monotonic()
    folders = {name: folder for name, (mode, corner, folder) in sessions.items()}
    results = run_sessions("sta", "flat timing", folders, options.jobs, options.timeout)

    # FIGURES
    reading = {}
    negative = []
    for name, (mode, corner, folder) in sessions.items():
        status, seconds = results[name]
        try:
            figures = finished_figures(name, folder, status)
        except ValueError as error:
            failures.append(str(error))
            continue
        log = (folder / "session.log").read_text(errors="replace").splitlines()
        unmatched = sum(1 for line in log if UNMATCHED_NAME.match(line))
        others = [line for line in log if WARNING.match(line) and not UNMATCHED_NAME.match(line)]
        (folder / "warnings.txt").write_text("\n".join(others) + "\n")
        try:
            session_summary, session_negative, session_failures = judge(name, figures, options.instances)
        except KeyError as error:
            failures.append(f"{name} wrote no figure {error}")
            continue
        summary += session_summary + [f"figure {name}_runtime_s {seconds:.0f}"]
        negative += session_negative
        failures += session_failures

        corner_reading = reading.setdefault(corner, {})
        for key, value in (("unlinked_instances", figures["unlinked_instances"]),
                           ("unannotated_drivers", figures["unannotated_drivers"]),
                           ("partially_unannotated_drivers", figures["partially_unannotated_drivers"]),
                           ("spef_unmatched_names", unmatched), ("other_warnings", len(others))):
            corner_reading[key] = max(int(value), corner_reading.get(key, 0))

    for corner, figures in reading.items():
        for key, value in figures.items():
            summary.append(f"figure {corner}_{key} {value}")
        if figures["unlinked_instances"]:
            failures.append(f"{figures['unlinked_instances']} unlinked instances at {corner}")
        unannotated = figures["unannotated_drivers"] + figures["partially_unannotated_drivers"]
        if unannotated > options.unannotated_limit:
            failures.append(f"{unannotated} unannotated nets at {corner} (limit {options.unannotated_limit})")
        if figures["spef_unmatched_names"] > options.unmatched_limit:
            failures.append(f"{figures['spef_unmatched_names']} SPEF names not in the netlist at {corner}"
                            f" (limit {options.unmatched_limit})")
        if figures["other_warnings"]:
            failures.append(f"{figures['other_warnings']} tool warnings at {corner}")
    summary.append(f"figure runtime_s {time.monotonic() - start:.0f}")
    if negative:
        failures.append("negative slack: " + ", ".join(negative))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
