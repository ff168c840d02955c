import argparse
import pathlib
import re
import shutil
import sys
import time

from timing_sessions import (braced, conclude, empty_folder, finished_figures, pairs, resolved, run_sessions,
                             session_file)

CLOCK_PATH_SLEW = re.compile(r"^\s*set_max_transition\b.*\s-clock_path\b")
SRAM_SLACKS = (("read_setup", "read setup"), ("input_setup", "input setup"), ("input_hold", "input hold"))


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--partition-clock", default="clk")
    parser.add_argument("--pin-slew-limit", type=float, default=0.3, metavar="NS")
    parser.add_argument("--pin-slew-corner", default="slow")
    parser.add_argument("--utilization", action="append", default=[], metavar="LEVEL=PERCENT:TOLERANCE")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--partition-odb", required=True)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--partition-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--view-liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--partition-sdc", required=True)
    parser.add_argument("--top-sdc-variable", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--partition-sdc-variable", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=540)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def clock_path_slew_limits(folder):
    """Every set_max_transition -clock_path command in the constraints, continued lines joined."""
    found = []
    for path in sorted(pathlib.Path(folder).rglob("*")):
        if not path.is_file():
            continue
        command = ""
        start = 0
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if not command:
                start = number
            if line.rstrip().endswith("\\"):
                command += line.rstrip()[:-1] + " "
                continue
            command += line
            for part in command.split(";"):
                if CLOCK_PATH_SLEW.match(part):
                    found.append(f"{path}:{start}")
            command = ""
    return found


def main():
    options = arguments()
    out = empty_folder(options.out)
    summary = []
    failures = []

    def finish():
        return conclude(out, summary, failures)

    # CLOCK-PATH SLEW
    # Without a clock-path slew limit in the constraints there is nothing to measure. With one, the slew at every pin of
    # the clock tree must be measured on the final layout, and this check stops until that script exists.
    if not pathlib.Path(options.constraints).is_dir():
        failures.append(f"missing {options.constraints}")
        return finish()
    limits = clock_path_slew_limits(options.constraints)
    summary.append(f"figure clock_path_slew_limits {len(limits)}")
    if limits:
        failures.append("set_max_transition -clock_path in " + " ".join(limits)
                        + ": the clock-path slew must be measured at every clock-tree pin")
        return finish()

    # INPUTS
    spef = {options.partition: pairs(options.partition_spef, "--partition-spef", "clock figures"),
            options.top: pairs(options.top_spef, "--top-spef", "clock figures")}
    odb = {options.partition: options.partition_odb, options.top: options.top_odb}
    sdc = {options.partition: options.partition_sdc, options.top: options.top_sdc}
    sdc_variables = {options.partition: options.partition_sdc_variable, options.top: options.top_sdc_variable}
    liberty = pairs(options.liberty, "--liberty", "clock figures")
    views = pairs(options.view_liberty, "--view-liberty", "clock figures")
    if shutil.which("openroad") is None:
        failures.append("openroad is not installed")
        return finish()
    wanted = list(odb.values()) + list(sdc.values())
    for corner in options.corners:
        for kind, files in (("partition SPEF", spef[options.partition]), ("top SPEF", spef[options.top]),
                            ("Liberty", liberty), ("partition view", views)):
            if corner not in files:
                failures.append(f"no {kind} for the {corner} corner")
            wanted += files.get(corner, [])
    missing = [path for path in wanted if not pathlib.Path(path).is_file()]
    if missing:
        failures.append("missing " + " ".join(missing))
    if failures:
        return finish()

    # SESSIONS
    root = pathlib.Path.cwd().resolve()
    sessions = {}
    for level in (options.partition, options.top):
        for corner in options.corners:
            name = f"{level}_{corner}"
            folder = out / name
            folder.mkdir()
            libraries = liberty[corner] + (views[corner] if level == options.top else [])
            settings = {
                "level": level,
                "libraries": "[list " + " ".join(resolved(path) for path in libraries) + "]",
                "odb": resolved(odb[level]),
                "spef": resolved(spef[level][corner][-1]),
                "sdc": braced(sdc[level]),
                "sdc_variables": braced(" ".join(value.replace("=", " ", 1) for value in sdc_variables[level])),
                "instances": braced(" ".join(options.instances) if level == options.top else ""),
                "partition_clock": options.partition_clock,
                "root": braced(root),
                "out": resolved(folder),
            }
            session_file(folder, "figures", settings, "clock_figures.tcl")
            sessions[name] = (level, corner, folder)

    start = time.monotonic()
    folders = {name: folder for name, (level, corner, folder) in sessions.items()}
    results = run_sessions("openroad", "clock figures", folders, options.jobs, options.timeout)

    # FIGURES
    measured = {}
    for name, (level, corner, folder) in sessions.items():
        status, seconds = results[name]
        try:
            figures = finished_figures(name, folder, status)
        except ValueError as error:
            failures.append(str(error))
            continue
        if f"{options.partition_clock}_insertion_mean_ns" not in figures:
            failures.append(f"{name} has no register on {options.partition_clock}")
            continue
        measured[(level, corner)] = figures
        summary.append(f"figure {name}_runtime_s {seconds:.0f}")
    if failures:
        return finish()

    for level in (options.partition, options.top):
        first = measured[(level, options.corners[0])]
        for key in ("cell_area_um2", "free_core_area_um2", "utilization_pct"):
            summary.append(f"figure {level}_{key} {first[key]}")
        for corner in options.corners:
            figures = measured[(level, corner)]
            for key, value in figures.items():
                if (key in ("cell_area_um2", "free_core_area_um2", "utilization_pct", "complete")
                        or key.endswith(("_pin_ns", "_pin_slew_ns"))):
                    continue
                summary.append(f"figure {level}_{corner}_{key} {value}")

    # UTILIZATION
    for entry in options.utilization:
        level, _, bound = entry.partition("=")
        target, _, tolerance = bound.partition(":")
        if (level, options.corners[0]) not in measured or not tolerance:
            failures.append(f"no utilization of {level} to hold to {bound}")
            continue
        utilization = float(measured[(level, options.corners[0])]["utilization_pct"])
        if abs(utilization - float(target)) > float(tolerance):
            failures.append(f"utilization {utilization:.2f}% of {level}, not within {tolerance} points of {target}%")

    # SRAM PATHS
    # The SRAM clock pins lead the partition's registers, which their input hold needs. The lead is enough while the
    # read paths and the SRAM inputs keep positive setup and hold slack at every corner.
    for corner in options.corners:
        figures = measured[(options.partition, corner)]
        for key, label in SRAM_SLACKS:
            slack = figures.get(f"sram_{key}_slack_ns", "none")
            if slack == "none":
                failures.append(f"no SRAM {label} path in {options.partition} at {corner}")
            elif float(slack) < 0:
                failures.append(f"SRAM {label} slack {slack} ns at {figures[f'sram_{key}_pin']} in {options.partition}"
                                f" at {corner}")

    # PARTITIONS SEEN FROM THE TOP
    # A partition's registers follow its clock pin by the partition's own mean insertion, measured at the same corner.
    # The top's tree must bring every partition clock pin within the slew limit at the slow corner.
    clock = options.partition_clock
    if options.pin_slew_corner not in options.corners:
        failures.append(f"no {options.pin_slew_corner} corner for the slew at the partition clock pins")
    for corner in options.corners:
        top = measured[(options.top, corner)]
        inside = float(measured[(options.partition, corner)][f"{clock}_insertion_mean_ns"])
        mean = float(top[f"{clock}_insertion_mean_ns"])
        for instance in options.instances:
            key = f"{clock}_{instance}_pin_ns"
            if key not in top:
                failures.append(f"no clock arrival at {instance} at {corner}")
                continue
            pin = float(top[key])
            summary.append(f"figure {options.top}_{corner}_{instance}_clock_pin_ns {pin:.4f}")
            slew_key = f"{clock}_{instance}_pin_slew_ns"
            if slew_key not in top:
                failures.append(f"no clock slew at {instance} at {corner}")
                continue
            slew = float(top[slew_key])
            summary.append(f"figure {options.top}_{corner}_{instance}_clock_pin_slew_ns {slew:.4f}")
            if corner == options.pin_slew_corner and slew > options.pin_slew_limit:
                failures.append(f"slew {slew:.4f} ns at {instance}/{clock} at {corner},"
                                f" over {options.pin_slew_limit} ns")
            summary.append(f"figure {options.top}_{corner}_{instance}_register_mean_ns {pin + inside:.4f}")
            summary.append(f"figure {options.top}_{corner}_{instance}_register_offset_ns {pin + inside - mean:.4f}")
    summary.append(f"figure runtime_s {time.monotonic() - start:.0f}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
