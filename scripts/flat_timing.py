import argparse
import bisect
import pathlib
import re
import shutil
import sys
import time

from liberty_cells import Group, parse
from timing_sessions import (braced, conclude, empty_folder, finished_figures, pairs, resolved, run_sessions,
                             session_file)

CHECKS = ["setup", "hold", "recovery", "removal"]
BOUNDARY = ["into_partitions", "out_of_partitions"]

# A pin is compared for one check where both sessions have a path through it.
PIN_CHECKS = {"max": "setup", "min": "hold"}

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
    parser.add_argument("--view-liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--top-view", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--unmatched-limit", type=int, default=0)
    parser.add_argument("--view-tolerance", type=float, default=0.0005)
    parser.add_argument("--clock-tolerance", type=float, default=0.010)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=540)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# LIBERTY
# Only the clock-tree arcs of the top's view are read here; the partition's views are read by sta alone.
def named(groups, name):
    return [group for group in groups if name in group.arguments]

def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def time_scale(library):
    """Nanoseconds per time unit of the library."""
    match = re.fullmatch(r"(\d+)(ps|ns)", library.attributes.get("time_unit", "1ns"))
    if not match:
        raise ValueError(f"time unit {library.attributes['time_unit']} is not read")
    return int(match.group(1)) * (1e-3 if match.group(2) == "ps" else 1.0)


def clock_tree_delay(path, cell, pin, timing_type, slew_ns):
    """The rising delay in ns of the pin's clock-tree arc, looked up at the input slew where it is a table."""
    library = parse(path)
    scale = time_scale(library)
    cells = named(library.children("cell"), cell)
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {cell}")
    pins = named(cells[0].children("pin"), pin)
    if len(pins) != 1:
        raise ValueError(f"{path}: no pin {pin} in {cell}")
    arcs = [group for group in pins[0].children("timing") if group.attributes.get("timing_type") == timing_type]
    if len(arcs) != 1:
        raise ValueError(f"{path}: {len(arcs)} {timing_type} arcs on {cell}/{pin}")
    tables = arcs[0].children("cell_rise")
    if len(tables) != 1:
        raise ValueError(f"{path}: the {timing_type} arc on {cell}/{pin} has no cell_rise")
    table = tables[0]
    values = numbers(table.attributes.get("values", []))
    if table.arguments == ["scalar"] or len(values) == 1:
        return values[0] * scale
    templates = named(library.children("lu_table_template"), table.arguments[0])
    template = templates[0] if templates else Group("lu_table_template", [])
    arc = f"{path}: the {timing_type} arc on {cell}/{pin}"
    if "index_2" in table.attributes or "variable_2" in template.attributes:
        raise ValueError(f"{arc} has a table of two indices")
    if template.attributes.get("variable_1", "input_net_transition") != "input_net_transition":
        raise ValueError(f"{arc} is indexed by {template.attributes['variable_1']}")
    index = table.attributes.get("index_1", template.attributes.get("index_1", []))
    index = [number * scale for number in numbers(index)]
    if len(index) != len(values) or len(index) < 2:
        raise ValueError(f"{arc} has {len(index)} indices and {len(values)} values")
    # Linear between the two nearest points, and beyond the table along its end segment.
    right = min(max(bisect.bisect_left(index, slew_ns), 1), len(index) - 1)
    fraction = (slew_ns - index[right - 1]) / (index[right] - index[right - 1])
    return (values[right - 1] + fraction * (values[right] - values[right - 1])) * scale


# BOUNDARY PINS
def read_pins(folder):
    """{pin: (direction, {side: slack or None})} from a session's pins.txt."""
    found = {}
    for line in (folder / "pins.txt").read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{folder}/pins.txt: unparsed line '{line}'")
        pin, direction, setup, hold = words
        found[pin] = (direction, {side: None if value == "none" else float(value)
                                  for side, value in zip(PIN_CHECKS, (setup, hold))})
    return found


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
    view_liberty = pairs(options.view_liberty, "--view-liberty", "flat timing")
    top_view = pairs(options.top_view, "--top-view", "flat timing")
    sdc = pairs(options.sdc, "--sdc", "flat timing")
    if shutil.which("sta") is None:
        failures.append("sta is not installed")
        return finish()
    missing = [options.top_netlist, options.partition_netlist]
    for corner in options.corners:
        for kind, files in (("top SPEF", top_spef), ("partition SPEF", partition_spef), ("Liberty", liberty),
                            ("partition view", view_liberty), ("top view", top_view)):
            if corner not in files:
                failures.append(f"no {kind} for the {corner} corner")
        missing += top_spef.get(corner, []) + partition_spef.get(corner, []) + liberty.get(corner, [])
        missing += view_liberty.get(corner, [])[-1:] + top_view.get(corner, [])[-1:]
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
    # Beside each flat session, one that times the top as its sign-off does, with each partition instance linked to
    # the partition's view of that corner and the top's parasitics alone.
    root = pathlib.Path.cwd().resolve()
    sessions = {}
    views = {}
    for mode, files in sdc.items():
        mode_sdc = files[-1]
        for corner in options.corners:
            name = f"{mode}_{corner}"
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
            }
            folder = out / name
            folder.mkdir()
            session_file(folder, "flat", {**settings, "out": resolved(folder)}, "flat_timing.tcl")
            sessions[name] = (mode, corner, folder)

            view_folder = out / f"{name}_views"
            view_folder.mkdir()
            view_settings = {key: value for key, value in settings.items()
                             if key not in ("partition_netlist", "partition_spef")}
            view_settings["libraries"] = ("[list " + " ".join(resolved(path) for path in liberty[corner])
                                          + " " + resolved(view_liberty[corner][-1]) + "]")
            view_settings["out"] = resolved(view_folder)
            session_file(view_folder, "views", view_settings, "view_timing.tcl")
            views[name] = (mode, corner, view_folder)

    start = time.monotonic()
    folders = {name: folder for name, (mode, corner, folder) in sessions.items()}
    folders.update({f"{name}_views": folder for name, (mode, corner, folder) in views.items()})
    results = run_sessions("sta", "flat timing", folders, options.jobs, options.timeout)

    # FIGURES
    reading = {}
    negative = []
    flat_figures = {}
    for name, (mode, corner, folder) in sessions.items():
        status, seconds = results[name]
        try:
            figures = finished_figures(name, folder, status)
        except ValueError as error:
            failures.append(str(error))
            continue
        flat_figures[name] = figures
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
    if negative:
        failures.append("negative slack: " + ", ".join(negative))

    # VIEWS AGAINST FLAT TIMING
    # A view slack above the flat one on any partition pin is optimism of the views. The tolerance covers rounding.
    rows = []
    worst = {}
    compared = {}
    optimistic = {}
    unmatched_paths = []
    views_only = []
    for name, (mode, corner, view_folder) in views.items():
        view_name = f"{name}_views"
        status, seconds = results[view_name]
        try:
            figures = finished_figures(view_name, view_folder, status)
        except ValueError as error:
            failures.append(str(error))
            continue
        summary.append(f"figure {view_name}_runtime_s {seconds:.0f}")
        if int(figures["unlinked_instances"]):
            failures.append(f"{figures['unlinked_instances']} unlinked instances in {view_name}")
        if name not in flat_figures:
            continue
        try:
            flat_pins = read_pins(sessions[name][2])
            view_pins = read_pins(view_folder)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        # A pin that one session alone lists (the view's supply pins) has no path there.
        nothing = (None, {side: None for side in PIN_CHECKS})
        for pin in sorted(set(flat_pins) | set(view_pins)):
            direction = flat_pins.get(pin, view_pins.get(pin))[0]
            for side, check in PIN_CHECKS.items():
                flat_slack = flat_pins.get(pin, nothing)[1][side]
                view_slack = view_pins.get(pin, nothing)[1][side]
                difference = None
                if flat_slack is None and view_slack is None:
                    verdict = "constant"
                elif view_slack is None:
                    verdict = "flat_only"
                    unmatched_paths.append(f"{check} of {pin} in {mode} at {corner} only in the flat session")
                elif flat_slack is None:
                    # The views are written without a mode, so they keep arcs that a mode's case analysis cuts
                    # inside the partition (mbist_start in func and shift). Such a path is only pessimism.
                    verdict = "views_only"
                    views_only.append(f"{check} of {pin} in {mode} at {corner}")
                else:
                    difference = view_slack - flat_slack
                    verdict = "optimistic" if difference > options.view_tolerance else "ok"
                    compared.setdefault(corner, set()).add((pin, mode))
                    if verdict == "optimistic":
                        optimistic.setdefault((corner, check, direction), []).append((difference, pin, mode))
                    key = (corner, check)
                    if key not in worst or difference > worst[key][0]:
                        worst[key] = (difference, pin, mode)
                rows.append(" ".join([corner, mode, check, pin, direction,
                                      "none" if flat_slack is None else f"{flat_slack:.4f}",
                                      "none" if view_slack is None else f"{view_slack:.4f}",
                                      "none" if difference is None else f"{difference:+.4f}", verdict]))
    (out / "pins.txt").write_text("corner mode check pin direction flat_ns views_ns difference_ns verdict\n"
                                  + "\n".join(rows) + "\n")
    for corner in options.corners:
        pins = compared.get(corner, set())
        summary.append(f"figure {corner}_compared_pins {len({pin for pin, mode in pins})}")
        summary.append(f"figure {corner}_compared_pin_modes {len(pins)}")
        for check in PIN_CHECKS.values():
            if (corner, check) in worst:
                difference, pin, mode = worst[(corner, check)]
                summary.append(f"figure {corner}_{check}_views_minus_flat_ns {difference:+.4f}")
                summary.append(f"figure {corner}_{check}_views_minus_flat_pin {pin}")
                summary.append(f"figure {corner}_{check}_views_minus_flat_mode {mode}")
    summary.append(f"figure views_only_pin_checks {len(views_only)}")
    (out / "views_only.txt").write_text("".join(line + "\n" for line in views_only))
    if unmatched_paths:
        failures.append(f"{len(unmatched_paths)} pin checks with a path in the flat session alone, first "
                        + unmatched_paths[0])
        (out / "unmatched.txt").write_text("\n".join(unmatched_paths) + "\n")
    for (corner, check, direction), found in optimistic.items():
        difference, pin, mode = max(found, key=lambda item: item[0])
        failures.append(f"views more optimistic than flat timing on {direction} {check} at {corner}: {len(found)} pins "
                        f"and modes over {options.view_tolerance} ns, worst {difference:+.4f} ns on {pin} in {mode}")

    # CLOCK INSERTION OF THE TOP'S VIEW
    # The view's clock-tree arcs on the core clock must give the earliest and latest arrival at every register of
    # both levels, as flat timing finds them.
    for name, figures in flat_figures.items():
        mode, corner, folder = sessions[name]
        for side, timing_type in (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path")):
            try:
                flat_delay = float(figures[f"clock_insertion_{side}_ns"])
                slew = float(figures[f"clock_port_slew_{side}_ns"])
                view_delay = clock_tree_delay(top_view[corner][-1], options.top, options.core_clock, timing_type, slew)
            except (KeyError, OSError, ValueError) as error:
                failures.append(f"{name}: no clock insertion to compare ({error})")
                continue
            summary.append(f"figure {name}_clock_insertion_{side}_ns {flat_delay:.4f}")
            summary.append(f"figure {name}_top_view_clock_{side}_ns {view_delay:.4f}")
            if abs(view_delay - flat_delay) > options.clock_tolerance:
                failures.append(f"clock insertion of the top view off at {corner} in {mode}: {timing_type} "
                                f"{view_delay:.3f} ns against {flat_delay:.3f} ns flat (tolerance "
                                f"{options.clock_tolerance} ns)")

    summary.append(f"figure runtime_s {time.monotonic() - start:.0f}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
