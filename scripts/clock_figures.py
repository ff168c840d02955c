import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

CLOCK_PATH_SLEW = re.compile(r"^\s*set_max_transition\b.*\s-clock_path\b")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--partition-clock", default="clk")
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


def pairs(values, option):
    found = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not path:
            raise SystemExit(f"clock figures: {option} takes CORNER=FILE, not {value}")
        found.setdefault(key, []).append(path)
    return found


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


def braced(value):
    return "{" + str(value) + "}"


def run_session(name, folder, script, timeout):
    start = time.monotonic()
    with (folder / "session.log").open("w") as handle:
        try:
            process = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                     stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return name, status, time.monotonic() - start


def read_figures(folder):
    figures = {}
    path = folder / "figures.txt"
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unparsed line '{line}'")
            figures[words[0]] = words[1]
    return figures


def last_error(log):
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    return (errors or lines or ["no output"])[-1][:200]


def main():
    options = arguments()
    out = pathlib.Path(options.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    summary = []
    failures = []

    def finish():
        verdict = "result PASS" if not failures else "result FAIL " + "; ".join(failures)
        text = "\n".join(summary + [verdict]) + "\n"
        (out / "summary.txt").write_text(text)
        print(text, end="")
        return 0 if not failures else 1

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
    spef = {options.partition: pairs(options.partition_spef, "--partition-spef"),
            options.top: pairs(options.top_spef, "--top-spef")}
    odb = {options.partition: options.partition_odb, options.top: options.top_odb}
    sdc = {options.partition: options.partition_sdc, options.top: options.top_sdc}
    sdc_variables = {options.partition: options.partition_sdc_variable, options.top: options.top_sdc_variable}
    liberty = pairs(options.liberty, "--liberty")
    views = pairs(options.view_liberty, "--view-liberty")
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
                "libraries": "[list " + " ".join(braced(pathlib.Path(path).resolve()) for path in libraries) + "]",
                "odb": braced(pathlib.Path(odb[level]).resolve()),
                "spef": braced(pathlib.Path(spef[level][corner][-1]).resolve()),
                "sdc": braced(sdc[level]),
                "sdc_variables": braced(" ".join(value.replace("=", " ", 1) for value in sdc_variables[level])),
                "instances": braced(" ".join(options.instances) if level == options.top else ""),
                "partition_clock": options.partition_clock,
                "root": braced(root),
                "out": braced(folder.resolve()),
            }
            script = folder / "session.tcl"
            lines = [f"set figures({key}) {value}" for key, value in settings.items()]
            lines.append("source " + braced(pathlib.Path(__file__).resolve().with_name("clock_figures.tcl")))
            script.write_text("\n".join(lines) + "\n")
            sessions[name] = (level, corner, folder, script)

    start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        waiting = [pool.submit(run_session, name, folder, script, options.timeout)
                   for name, (level, corner, folder, script) in sessions.items()]
        for future in concurrent.futures.as_completed(waiting):
            name, status, seconds = future.result()
            results[name] = (status, seconds)
            print(f"clock figures: {name} finished in {seconds:.0f} s with status {status}", flush=True)

    # FIGURES
    measured = {}
    for name, (level, corner, folder, script) in sessions.items():
        status, seconds = results[name]
        try:
            figures = read_figures(folder)
        except ValueError as error:
            failures.append(str(error))
            continue
        if status != 0 or figures.get("complete") != "1":
            reason = "timed out" if status == "timeout" else last_error(folder / "session.log")
            failures.append(f"{name} did not finish: {reason}")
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
                if key in ("cell_area_um2", "free_core_area_um2", "utilization_pct", "complete") or key.endswith("_pin_ns"):
                    continue
                summary.append(f"figure {level}_{corner}_{key} {value}")

    # PARTITIONS SEEN FROM THE TOP
    # A partition's registers follow its clock pin by the partition's own mean insertion, measured at the same corner.
    clock = options.partition_clock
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
            summary.append(f"figure {options.top}_{corner}_{instance}_register_mean_ns {pin + inside:.4f}")
            summary.append(f"figure {options.top}_{corner}_{instance}_register_offset_ns {pin + inside - mean:.4f}")
    summary.append(f"figure runtime_s {time.monotonic() - start:.0f}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
