import concurrent.futures
import pathlib
import shutil
import subprocess
import time

from summary import write_summary


# CHECK FOLDER
def empty_folder(path):
    folder = pathlib.Path(path)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


def conclude(folder, summary, failures):
    verdict = write_summary(folder / "summary.txt", summary, failures)
    print("\n".join(summary + [verdict]))
    return 1 if failures else 0


# INPUTS
# A repeated NAME collects several files; a later SPEF or SDC of the same name replaces the earlier one.
def pairs(values, option, check):
    found = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not path:
            raise SystemExit(f"{check}: {option} takes NAME=FILE, not {value}")
        found.setdefault(key, []).append(path)
    return found


def braced(value):
    return "{" + str(value) + "}"


def resolved(path):
    return braced(pathlib.Path(path).resolve())


# SESSIONS
# A session's folder holds session.tcl, which sets the Tcl array named by the check ahead of the check's own script.
def session_file(folder, array, settings, script):
    lines = [f"set {array}({key}) {value}" for key, value in settings.items()]
    lines.append("source " + resolved(pathlib.Path(__file__).with_name(script)))
    (folder / "session.tcl").write_text("\n".join(lines) + "\n")


def run_session(tool, name, folder, timeout):
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(folder / "session.tcl")]
    start = time.monotonic()
    with (folder / "session.log").open("w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return name, status, time.monotonic() - start


def run_sessions(tool, check, folders, jobs, timeout):
    """Runs the session of each {name: folder} in parallel and returns {name: (status, seconds)}."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        waiting = [pool.submit(run_session, tool, name, folder, timeout) for name, folder in folders.items()]
        for future in concurrent.futures.as_completed(waiting):
            name, status, seconds = future.result()
            results[name] = (status, seconds)
            print(f"{check}: {name} finished in {seconds:.0f} s with status {status}", flush=True)
    return results


# FIGURES
def read_figures(folder):
    path = folder / "figures.txt"
    figures = {}
    if not path.is_file():
        return figures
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


def finished_figures(name, folder, status):
    """Figures of a session that ran to its end; a ValueError tells why not."""
    figures = read_figures(folder)
    if status != 0 or figures.get("complete") != "1":
        reason = "timed out" if status == "timeout" else last_error(folder / "session.log")
        raise ValueError(f"{name} did not finish: {reason}")
    return figures
