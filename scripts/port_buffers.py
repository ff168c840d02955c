import argparse
import collections
import os
import re
import sys
import time
import traceback

import odb

from summary import write_summary

BUFFER = re.compile(r"sg13g2_buf_\d+$")
DELAY_CELL = re.compile(r"sg13g2_dlygate\w+$")
EDGES = ("north", "south", "east", "west")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=ODB")
    parser.add_argument("--limit", action="append", required=True, metavar="LEVEL=UM")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def nearest_edge(box, die):
    gaps = {"north": die.yMax() - box.yMax(), "south": box.yMin() - die.yMin(),
            "east": die.xMax() - box.xMax(), "west": box.xMin() - die.xMin()}
    return min(gaps, key=gaps.get)


def kind_of(master):
    if BUFFER.match(master):
        return "buffer"
    if DELAY_CELL.match(master):
        return "delay cell"
    return "cell"


# PORTS
# The cell at a port's pin is the one instance that the port's net meets: an input's load or an output's driver. A
# hold delay cell between a port and its buffer stands at the pin and is measured as such. Clock ports are skipped,
# because their trees drive them.
def measure_ports(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    measured = []
    unbuffered = []
    clocks = 0
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        net = port.getNet()
        if net is not None and net.getSigType() == "CLOCK":
            clocks += 1
            continue
        pins = list(port.getBPins())
        if not pins:
            unbuffered.append(f"{name} has no pin")
            continue
        cells = {} if net is None else {iterm.getInst().getName(): iterm.getInst() for iterm in net.getITerms()}
        if len(cells) != 1:
            unbuffered.append(f"{name} meets {len(cells)} cells")
            continue
        cell = next(iter(cells.values()))
        master = cell.getMaster().getName()
        cell_x, cell_y = centre(cell.getBBox())
        distances = []
        for pin in pins:
            pin_x, pin_y = centre(pin.getBBox())
            distances.append(((abs(pin_x - cell_x) + abs(pin_y - cell_y)) / dbu, nearest_edge(pin.getBBox(), die)))
        distance, edge = min(distances)
        measured.append({"port": name, "edge": edge, "distance": distance, "cell": cell.getName(), "master": master,
                         "kind": kind_of(master)})
        if kind_of(master) == "cell":
            unbuffered.append(f"{name} meets {cell.getName()} ({master}), which is not a buffer")
    return measured, unbuffered, clocks


def check_level(level, path, limit, out, figure):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block.getName() != level:
        raise RuntimeError(f"{path} holds {block.getName()}, not {level}")
    measured, unbuffered, clocks = measure_ports(block)
    figure(f"{level}_limit_um", f"{limit:.1f}")
    figure(f"{level}_signal_ports", len(measured) + len(unbuffered))
    figure(f"{level}_clock_ports_skipped", clocks)
    figure(f"{level}_ports_without_buffer", len(unbuffered))
    for master, count in sorted(collections.Counter(row["master"] for row in measured).items()):
        figure(f"{level}_{master}_at_pins", count)

    # EDGES
    for edge in EDGES:
        rows = [row for row in measured if row["edge"] == edge]
        figure(f"{level}_{edge}_ports", len(rows))
        if not rows:
            continue
        worst = max(rows, key=lambda row: row["distance"])
        figure(f"{level}_{edge}_distance_max_um", f"{worst['distance']:.1f}")
        figure(f"{level}_{edge}_distance_max_port", worst["port"])
        figure(f"{level}_{edge}_distance_max_cell", worst["cell"])
        figure(f"{level}_{edge}_distance_max_master", worst["master"])

    # LISTING
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "ports.txt"), "w") as listing:
        listing.write("port edge distance_um cell master\n")
        for row in sorted(measured, key=lambda row: -row["distance"]):
            listing.write(f"{row['port']} {row['edge']} {row['distance']:.1f} {row['cell']} {row['master']}\n")

    failures = [f"{name} in {level}" for name in unbuffered]
    over = sorted((row for row in measured if row["distance"] > limit), key=lambda row: -row["distance"])
    figure(f"{level}_ports_over_limit", len(over))
    for row in over:
        failures.append(f"{row['port']} is {row['distance']:.1f} um from its {row['kind']} {row['cell']} ({row['master']}) "
                        f"in {level}, over {limit:.1f} um")
    return failures


def main():
    options = arguments()
    start = time.time()
    os.makedirs(options.out, exist_ok=True)
    lines = []
    failures = []

    def figure(key, value):
        lines.append(f"figure {key} {value}")
        print(f"port-buffers: {key} {value}", flush=True)

    try:
        limits = {}
        for entry in options.limit:
            level, _, value = entry.partition("=")
            limits[level] = float(value)
        for entry in options.level:
            level, _, path = entry.partition("=")
            if level not in limits:
                failures.append(f"no limit for {level}")
            elif not os.path.isfile(path):
                failures.append(f"no database {path}")
            else:
                failures += check_level(level, path, limits[level], os.path.join(options.out, level), figure)
    except Exception as error:
        traceback.print_exc()
        failures.append(f"check did not run: {error}")

    figure("runtime_s", f"{time.time() - start:.1f}")
    verdict = write_summary(os.path.join(options.out, "summary.txt"), lines, failures)
    print("port-buffers: " + verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
