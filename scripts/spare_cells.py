import argparse
import collections
import os
import re
import sys
import time
import traceback

import odb

from summary import write_summary

SPARE = re.compile(r"spare_(\d+)_(\w+)$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
FILL = re.compile(r"sg13g2_(fill|decap)")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
SAMPLE_STEP_UM = 10.0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=ODB")
    parser.add_argument("--share", type=float, default=0.01)
    parser.add_argument("--tolerance", type=float, help="largest allowed difference of the share")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--group-span-um", type=float, default=80.0)
    parser.add_argument("--regions", type=int, default=3, help="regions along the core's shorter side")
    parser.add_argument("--out")
    parser.add_argument("--plant-connected-output", metavar="ODB",
                        help="write a copy of the one level with a spare's output on a new net, and check nothing")
    return parser.parse_args()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def signal_pins(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        yield iterm


# FREE ROWS
# Stretches of every row less blockages and macros, where the spares are meant to be spread.
def free_stretches(block):
    obstacles = [blockage.getBBox() for blockage in block.getBlockages()]
    obstacles += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    stretches = []
    for row in block.getRows():
        box = row.getBBox()
        free = [(box.xMin(), box.xMax())]
        for obstacle in obstacles:
            if obstacle.yMin() >= box.yMax() or obstacle.yMax() <= box.yMin():
                continue
            remaining = []
            for left, right in free:
                if obstacle.xMax() <= left or obstacle.xMin() >= right:
                    remaining.append((left, right))
                    continue
                if obstacle.xMin() > left:
                    remaining.append((left, obstacle.xMin()))
                if obstacle.xMax() < right:
                    remaining.append((obstacle.xMax(), right))
            free = remaining
        stretches += [((box.yMin() + box.yMax()) / 2, left, right, box.dy()) for left, right in free]
    return stretches


# SPARES
# A spare is any cell named spare_GROUP_KIND. Every group must hold each kind that any group holds, every input must be
# driven by a tie cell of its own group, and no output may be on a net.
def read_spares(block, options):
    groups = collections.defaultdict(dict)
    faults = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} is in no group")
            continue
        groups[int(match.group(1))][match.group(2)] = inst
    kinds = set()
    for members in groups.values():
        kinds |= set(members)
    for group, members in sorted(groups.items()):
        for kind in sorted(kinds - set(members)):
            faults.append(f"group {group} has no {kind}")
        for kind, inst in sorted(members.items()):
            master = inst.getMaster().getName()
            if not inst.isPlaced():
                faults.append(f"{inst.getName()} is not placed")
            if not inst.isDoNotTouch():
                faults.append(f"{inst.getName()} is not dont_touch")
            if any(iterm.getMTerm().getName() in CLOCK_PINS for iterm in signal_pins(inst)):
                faults.append(f"{inst.getName()} ({master}) is a register")
            for iterm in signal_pins(inst):
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    if TIE.match(master):
                        if net is None:
                            faults.append(f"tie cell {pin} drives no net")
                            continue
                        if not net.isDoNotTouch():
                            faults.append(f"tie net {net.getName()} is not dont_touch")
                        loads = [other for other in net.getITerms() if other.isInputSignal()]
                        if len(loads) > options.tie_fanout:
                            faults.append(f"tie cell {pin} drives {len(loads)} inputs, over {options.tie_fanout}")
                    elif net is not None:
                        faults.append(f"output {pin} is connected to net {net.getName()}")
                    continue
                if net is None:
                    faults.append(f"input {pin} is not tied")
                    continue
                drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
                if len(drivers) != 1 or not TIE.match(drivers[0].getMaster().getName()) \
                        or drivers[0].getName() not in [member.getName() for member in members.values()]:
                    faults.append(f"input {pin} is not tied by a tie cell of group {group}")
    return groups, faults


def group_place(members):
    places = [centre(inst.getBBox()) for inst in members.values()]
    return sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)


def check_level(level, path, options, out, figure):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block.getName() != level:
        raise RuntimeError(f"{path} holds {block.getName()}, not {level}")
    dbu = block.getDbUnitsPerMicron()
    groups, failures = read_spares(block, options)
    failures = [f"{fault} in {level}" for fault in failures]

    # AREAS
    # Standard-cell area as the flow counts it: every cell but macros, fill and decap, the spares included.
    cell_area = 0.0
    spare_area = collections.Counter()
    spare_count = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or FILL.match(master.getName()):
            continue
        cell_area += area_um2(master, dbu)
        if inst.getName().startswith("spare_"):
            key = master.getName()
            spare_area[key] += area_um2(master, dbu)
            spare_count[key] += 1
    total = sum(spare_area.values())
    share = total / cell_area if cell_area else 0.0
    figure(f"{level}_cell_area_um2", f"{cell_area:.0f}")
    figure(f"{level}_spare_groups", len(groups))
    figure(f"{level}_spare_cells", sum(spare_count.values()))
    for master in sorted(spare_count):
        figure(f"{level}_{master}_count", spare_count[master])
        figure(f"{level}_{master}_area_um2", f"{spare_area[master]:.1f}")
    figure(f"{level}_spare_area_um2", f"{total:.1f}")
    figure(f"{level}_spare_share_pct", f"{100 * share:.3f}")
    if not groups:
        failures.append(f"no spare cells in {level}")
        return failures
    if abs(share - options.share) > options.tolerance:
        failures.append(f"spares are {100 * share:.3f}% of the cell area in {level}, more than "
                        f"{100 * options.tolerance:.2f} points off {100 * options.share:.2f}%")

    # GROUPS
    places = {group: group_place(members) for group, members in groups.items()}
    span = 0.0
    for group, members in groups.items():
        boxes = [inst.getBBox() for inst in members.values()]
        extent = (max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)
                  + max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)) / dbu
        if extent > options.group_span_um:
            failures.append(f"group {group} spans {extent:.1f} um in {level}, over {options.group_span_um:.1f} um")
        span = max(span, extent)
    figure(f"{level}_group_span_max_um", f"{span:.1f}")

    # SPREAD
    # Groups and free row area in each region of a grid of near squares over the core. A region that holds the free
    # area of two groups must hold one. The largest empty distance is the farthest that a point of a free row lies from
    # the nearest group, Manhattan, sampled every 10 um along each row.
    core = block.getCoreArea()
    if core.dx() >= core.dy():
        rows = options.regions
        columns = max(1, round(options.regions * core.dx() / core.dy()))
    else:
        columns = options.regions
        rows = max(1, round(options.regions * core.dy() / core.dx()))
    width = core.dx() / columns
    height = core.dy() / rows

    def region(x, y):
        return (min(columns - 1, max(0, int((x - core.xMin()) // width))),
                min(rows - 1, max(0, int((y - core.yMin()) // height))))

    stretches = free_stretches(block)
    free_area = collections.Counter()
    samples = []
    step = SAMPLE_STEP_UM * dbu
    for y, left, right, row_height in stretches:
        x = left
        while x < right:
            piece = min(step, right - x)
            free_area[region(x + piece / 2, y)] += piece * row_height / dbu / dbu
            samples.append((x + piece / 2, y))
            x += step
    area_per_group = sum(free_area.values()) / len(groups)
    figure(f"{level}_free_row_area_um2", f"{sum(free_area.values()):.0f}")
    figure(f"{level}_free_row_area_per_group_um2", f"{area_per_group:.0f}")
    in_region = collections.Counter(region(*place) for place in places.values())
    os.makedirs(out, exist_ok=True)
    empty = []
    with open(os.path.join(out, "regions.txt"), "w") as listing:
        listing.write("column row groups free_row_area_um2 groups_by_area\n")
        for row in range(rows - 1, -1, -1):
            for column in range(columns):
                key = (column, row)
                listing.write(f"{column} {row} {in_region[key]} {free_area[key]:.0f} "
                              f"{free_area[key] / area_per_group:.1f}\n")
                if in_region[key] == 0 and free_area[key] >= 2 * area_per_group:
                    empty.append(f"region {column},{row} ({free_area[key]:.0f} um2 of free rows)")
    figure(f"{level}_regions", f"{columns}x{rows}")
    figure(f"{level}_regions_with_groups", len(in_region))
    figure(f"{level}_groups_per_region_max", max(in_region.values()))
    for text in empty:
        failures.append(f"{text} holds no group in {level}")

    farthest, where = 0.0, None
    for x, y in samples:
        nearest = min(abs(x - gx) + abs(y - gy) for gx, gy in places.values())
        if nearest > farthest:
            farthest, where = nearest, (x, y)
    figure(f"{level}_largest_empty_distance_um", f"{farthest / dbu:.1f}")
    if where:
        figure(f"{level}_largest_empty_distance_at_um", f"{where[0] / dbu:.1f},{where[1] / dbu:.1f}")

    # LISTING
    with open(os.path.join(out, "groups.txt"), "w") as listing:
        listing.write("group x_um y_um cells\n")
        for group in sorted(groups):
            x, y = places[group]
            listing.write(f"{group} {x / dbu:.1f} {y / dbu:.1f} {' '.join(sorted(groups[group]))}\n")
    return failures


# FAULT
# The first spare that is not a tie cell gets its output on a new net, as if a change had used it.
def plant_connected_output(path, out):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    spares = sorted((inst for inst in block.getInsts() if SPARE.match(inst.getName())
                     and not TIE.match(inst.getMaster().getName())), key=lambda inst: inst.getName())
    if not spares:
        sys.exit(f"spare cells: no spare in {path}")
    inst = spares[0]
    output = next(iterm for iterm in signal_pins(inst) if iterm.isOutputSignal())
    net = odb.dbNet_create(block, "spare_fault_net")
    inst.setDoNotTouch(False)
    output.connect(net)
    inst.setDoNotTouch(True)
    odb.write_db(database, out)
    print(f"spare cells: output {inst.getName()}/{output.getMTerm().getName()} connected to {net.getName()}")


def main():
    options = arguments()
    if options.plant_connected_output:
        level, _, path = options.level[0].partition("=")
        plant_connected_output(path, options.plant_connected_output)
        return
    if not options.out or options.tolerance is None:
        sys.exit("spare cells: a check needs --out and --tolerance")
    start = time.time()
    os.makedirs(options.out, exist_ok=True)
    lines = []
    failures = []

    def figure(key, value):
        lines.append(f"figure {key} {value}")
        print(f"spare-cells: {key} {value}", flush=True)

    try:
        figure("share_pct", f"{100 * options.share:.2f}")
        figure("tolerance_points", f"{100 * options.tolerance:.2f}")
        for entry in options.level:
            level, _, path = entry.partition("=")
            if not os.path.isfile(path):
                failures.append(f"no database {path}")
            else:
                failures += check_level(level, path, options, os.path.join(options.out, level), figure)
    except Exception as error:
        traceback.print_exc()
        failures.append(f"check did not run: {error}")

    figure("runtime_s", f"{time.time() - start:.1f}")
    verdict = write_summary(os.path.join(options.out, "summary.txt"), lines, failures)
    print("spare-cells: " + verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
