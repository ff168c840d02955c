"""Find TopMetal2 lines that break the kit's wide-line spacing rule TM2.bR in the final GDS of each level."""

import argparse
import json
import os
import re
import sys
import time
import traceback

import klayout.db as db
import klayout.rdb as rdb

from summary import write_summary


def map_layer(map_file, name, purpose):
    for line in open(map_file):
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and purpose in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    raise RuntimeError(f"no {name} {purpose} layer in {map_file}")


def properties_layer(properties_file, name):
    found = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)", open(properties_file).read())
    if not found:
        raise RuntimeError(f"no {name} layer in {properties_file}")
    return int(found.group(1)), int(found.group(2))


# Projected overlap of the pair's edges, measured along the first.
def run_length(pair):
    first = pair.first
    length = first.length()
    ends = sorted(((pair.second.p1 - first.p1).sprod(first.d()) / length,
                   (pair.second.p2 - first.p1).sprod(first.d()) / length))
    return max(0.0, min(length, ends[1]) - max(0.0, ends[0]))


def edge_key(edge):
    ends = sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])
    return ends[0] + ends[1]


def read_lines(gds, layers, top_name):
    selected = db.LayerMap()
    for index, (number, datatype) in enumerate(layers):
        selected.map(db.LayerInfo(number, datatype), index)
    options = db.LoadLayoutOptions()
    options.set_layer_map(selected, False)
    layout = db.Layout()
    layout.read(gds, options)
    tops = [cell for cell in layout.top_cells() if cell.name == top_name]
    if len(tops) != 1:
        raise RuntimeError(f"no top cell {top_name} in {gds}")
    regions = []
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        regions.append(db.Region() if index is None else db.Region(tops[0].begin_shapes_rec(index)))
    return layout, regions


def check_level(level, gds, rule, layers, out):
    # A region taken from a layout reads its shapes lazily, so the layout is held here.
    layout, (lines, inductors, fill) = read_lines(gds, layers, level)
    dbu = layout.dbu
    figures = {"topmetal2_shapes": lines.count(), "topmetal2_fill_shapes": fill.count()}
    lines.merge()
    figures["topmetal2_polygons"] = lines.count()

    # WIDE PARTS
    # An opening by half the width keeps the parts wider than it, and inductor regions are left out, as the kit's
    # deck derives them.
    half = round(rule["width"] / 2 / dbu)
    wide = (lines - inductors).sized(-half).sized(half)
    figures["topmetal2_wide_polygons"] = wide.count()

    # SPACING
    # Shielding is off. The kit's deck keeps it, and there a wide line's own edges hide it from a wide neighbour, so two
    # wide straps side by side are never flagged. TM2.a and TM2.b leave no room for a third line between two edges that
    # are under 5 um apart, so nothing is lost without it.
    limit = round(rule["spacing"] / dbu)
    minimum_run = round(rule["run"] / dbu) + 1
    pairs = lines.separation_check(wide, limit, False, db.Region.Euclidian, None, minimum_run, None, False)
    unique = {}
    for pair in pairs.each():
        unique.setdefault(tuple(sorted([edge_key(pair.first), edge_key(pair.second)])), pair)
    violations = sorted(unique.values(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom))
    figures["tm2_br_violations"] = len(violations)

    # MARGIN
    nearby = lines.separation_check(wide, limit * 10, False, db.Region.Euclidian, None, minimum_run, None, False)
    distances = [pair.distance() for pair in nearby.each()]
    if distances:
        figures["tm2_wide_spacing_min_um"] = f"{min(distances) * dbu:.3f}"

    # MARKERS
    os.makedirs(out, exist_ok=True)
    database = rdb.ReportDatabase("TM2.bR")
    database.top_cell_name = level
    report_cell = database.create_cell(level)
    category = database.create_category("TM2.bR")
    category.description = (f"TopMetal2 space under {rule['spacing']} um beside a line wider than {rule['width']} um "
                            f"over a run of more than {rule['run']} um")
    places = []
    with open(os.path.join(out, "violations.txt"), "w") as listing:
        listing.write("x0_um y0_um x1_um y1_um spacing_um run_um\n")
        for pair in violations:
            box = pair.bbox().to_dtype(dbu)
            place = (f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
                     f"{pair.distance() * dbu:.3f} {run_length(pair) * dbu:.3f}")
            listing.write(place + "\n")
            places.append(place)
            database.create_item(report_cell.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(dbu))
    database.save(os.path.join(out, "violations.lyrdb"))
    return figures, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", required=True, metavar="LEVEL=GDS",
                        help="a level's top cell and its GDS")
    parser.add_argument("--powered", action="append", default=[], metavar="LEVEL",
                        help="a level whose power grid is on TopMetal2, which fails without it")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--properties", required=True, help="the kit's layer properties, for the inductor marker")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    failures = []

    def figure(key, value):
        lines.append(f"figure {key} {value}")
        print(f"tm2-spacing: {key} {value}")

    try:
        values = json.load(open(arguments.rules))["drc_rules"]
        rule = {"spacing": float(values["TM2_bR"]), "width": float(values["TM2_bR_w"]), "run": float(values["TM2_bR_cr"])}
        # The kit's deck measures the drawn metal alone, so fill is only counted.
        layers = [map_layer(arguments.map, "TopMetal2", "NET"), properties_layer(arguments.properties, "IND.drawing"),
                  map_layer(arguments.map, "TopMetal2", "FILL")]
        figure("rule_spacing_um", rule["spacing"])
        figure("rule_width_um", rule["width"])
        figure("rule_run_um", rule["run"])

        for entry in arguments.layout:
            level, gds = entry.split("=", 1)
            if not os.path.isfile(gds):
                failures.append(f"no GDS {gds}")
                continue
            level_start = time.time()
            figures, places = check_level(level, gds, rule, layers, os.path.join(arguments.out, level))
            for key, value in figures.items():
                figure(f"{level}_{key}", value)
            figure(f"{level}_runtime_s", f"{time.time() - level_start:.1f}")
            for place in places[:20]:
                print(f"tm2-spacing: {level} TM2.bR at x0 y0 x1 y1 spacing run (um) {place}")
            if places:
                failures.append(f"{len(places)} TM2.bR violations in {level}")
            if level in arguments.powered and figures["topmetal2_shapes"] == 0:
                failures.append(f"no TopMetal2 in {level}, whose power grid must be on it")
    except Exception as error:
        traceback.print_exc()
        failures.append(f"check did not run: {error}")

    figure("runtime_s", f"{time.time() - start:.1f}")
    verdict = write_summary(os.path.join(arguments.out, "summary.txt"), lines, failures)
    print("tm2-spacing: " + verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
