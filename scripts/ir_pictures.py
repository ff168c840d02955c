"""Draw each rail's static drop at the requirement's load over the whole die, top and partition drops added, on the
scale of the levels' worst points summed."""

import argparse
import os
import re
import sys

import numpy

from ir_maps import BACKGROUND, colour, draw_text, raster, read_table, run_power, write_png


# LAYOUT
# Only the units, the outline, the places of the hardened level's copies and the supply pins are read from the sign-off
# run's DEF. Pins follow the components in every DEF that OpenROAD writes, so reading stops after them.
def read_def(path, master=None):
    if not os.path.isfile(path):
        raise RuntimeError(f"no file {path}")
    units = None
    die = None
    placements = {}
    pins = {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) / units for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            elif section == "COMPONENTS" and master and words[0] == "-" and len(words) > 2 and words[2] == master:
                found = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not found:
                    raise RuntimeError(f"{path}: no placement on the line of {words[1]}")
                placements[words[1]] = (float(found.group(1)) / units, float(found.group(2)) / units, found.group(3))
            elif section == "PINS":
                if words[0] == "-":
                    net = re.search(r"\+ NET (\S+)", line)
                    supply = "+ USE POWER" in line or "+ USE GROUND" in line
                    pin = {"net": net.group(1) if net else words[1], "supply": supply, "shapes": []}
                    pending = []
                if pin is None or not pin["supply"]:
                    continue
                shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                pending += [(layer, float(x0), float(y0), float(x1), float(y1)) for layer, x0, y0, x1, y1 in shapes]
                found = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    if found.group(3) != "N":
                        raise RuntimeError(f"{path}: supply pin of {pin['net']} in orientation {found.group(3)}, "
                                           "only N is read")
                    x, y = float(found.group(1)), float(found.group(2))
                    for layer, x0, y0, x1, y1 in pending:
                        pin["shapes"].append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units,
                                              (y + y1) / units))
                    pending = []
                if line.rstrip().endswith(";"):
                    pins.setdefault(pin["net"], []).extend(pin["shapes"])
                    pin = None
    if units is None or die is None:
        raise RuntimeError(f"{path} has no UNITS or DIEAREA")
    return die, placements, pins


# A copy's own coordinates into the die's, for the orientations that keep the outline upright.
def place(points, placement, size):
    x, y, orientation = placement
    width, height = size
    mirrored_x = orientation in ("FN", "S")
    mirrored_y = orientation in ("FS", "S")
    if orientation not in ("N", "FN", "S", "FS"):
        raise RuntimeError(f"orientation {orientation} of a hardened copy is not drawn")
    placed = numpy.empty_like(points)
    placed[:, 0] = x + (width - points[:, 0] if mirrored_x else points[:, 0])
    placed[:, 1] = y + (height - points[:, 1] if mirrored_y else points[:, 1])
    return placed


# PICTURE
def frame(image, left, top, right, bottom, ink):
    image[top, left:right + 1] = ink
    image[bottom, left:right + 1] = ink
    image[top:bottom + 1, left] = ink
    image[top:bottom + 1, right] = ink


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level's sign-off run folder, for the top and for the hardened level")
    parser.add_argument("--hardened", required=True, help="the level placed in the top as --instances")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply-v", type=float, default=1.2)
    parser.add_argument("--load-factor", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--width", type=int, default=900, help="width of the map in pixels")
    parser.add_argument("--max-kb", type=float, default=100, help="largest file that a picture may take")
    parser.add_argument("--out", required=True, help="folder of the pictures, one ir_RAIL.png per rail")
    arguments = parser.parse_args()

    runs = dict(entry.split("=", 1) for entry in arguments.run)
    if arguments.hardened not in runs or len(runs) != 2:
        sys.exit(f"ir-pictures: give the top's and {arguments.hardened}'s sign-off runs")
    top = next(level for level in runs if level != arguments.hardened)
    try:
        for level, run in runs.items():
            run_power(run, f"signoff/{level}.toml")
        die, placements, pins = read_def(os.path.join(runs[top], "layout", "final.def"), arguments.hardened)
        block_die, _, _ = read_def(os.path.join(runs[arguments.hardened], "layout", "final.def"))
    except RuntimeError as error:
        sys.exit(f"ir-pictures: {error}")
    missing = [name for name in arguments.instances if name not in placements]
    if missing:
        sys.exit(f"ir-pictures: {', '.join(missing)} not placed in the top's layout")
    block_size = (block_die[2] - block_die[0], block_die[3] - block_die[1])

    os.makedirs(arguments.out, exist_ok=True)
    for rail in arguments.rails.split(","):
        tables = {}
        try:
            for level, run in runs.items():
                tables[level] = read_table(os.path.join(run, "ir", f"{rail}.voltage.csv"),
                                           ["X location", "Y location", "Voltage"], "Instance")
        except RuntimeError as error:
            sys.exit(f"ir-pictures: {error}")
        taps = [shape for shape in pins.get(rail, []) if shape[0] == "TopMetal2"]
        if not taps:
            sys.exit(f"ir-pictures: no {rail} supply pin on TopMetal2 in the top's layout")

        def drop(values):
            return values if rail == arguments.ground else arguments.supply_v - values

        # DROP OF BOTH LEVELS
        # The top's grid files give each copy of the hardened level as one load, with one voltage. Inside a copy, that
        # drop is added to the level's own drop at each of its pins, both at the requirement's load.
        voltage, names = tables[top]
        copies = numpy.array([name in arguments.instances for name in names])
        points = [voltage[~copies, 0:2]]
        values = [drop(voltage[~copies, 2])]
        places = [top.upper()] * int((~copies).sum())
        block_voltage, _ = tables[arguments.hardened]
        for instance in arguments.instances:
            at_copy = [drop(value) for value, name in zip(voltage[:, 2], names) if name == instance]
            if not at_copy:
                sys.exit(f"ir-pictures: {instance} has no {rail} pin in the top's grid files")
            points.append(place(block_voltage[:, 0:2], placements[instance], block_size))
            values.append(drop(block_voltage[:, 2]) + max(at_copy))
            places += [instance.upper()] * len(block_voltage)
        points = numpy.concatenate(points)
        values = numpy.concatenate(values) * arguments.load_factor * 1000
        worst = int(numpy.argmax(values))
        worst_mv = values[worst]
        worst_pct = worst_mv / 10 / arguments.supply_v
        print(f"ir-pictures: {rail} worst {worst_mv:.3f} mV ({worst_pct:.3f}%) in {places[worst]} at "
              f"({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um, {len(values)} pins")

        # The figure held to the limit is the sum of each level's worst point, as in check-ir-maps, which bounds
        # every point of the map from above. The scale runs to it.
        bound_mv = (drop(voltage[:, 2]).max() + drop(block_voltage[:, 2]).max()) * arguments.load_factor * 1000
        bound_pct = bound_mv / 10 / arguments.supply_v
        print(f"ir-pictures: {rail} levels' worst points summed {bound_mv:.3f} mV ({bound_pct:.3f}%)")

        # MAP
        span_x = die[2] - die[0]
        span_y = die[3] - die[1]
        scale = arguments.width / span_x
        size = (arguments.width, max(20, int(round(span_y * scale))))
        grid = raster(die, scale, size, points, values / bound_mv, spread=3)
        width, height = size
        top_band, right_band, margin = 54, 150, 10
        image = numpy.full((height + top_band + margin, width + right_band + 2 * margin, 3), 255, dtype=numpy.uint8)
        map_area = image[top_band:top_band + height, margin:margin + width]
        map_area[:] = BACKGROUND
        known = ~numpy.isnan(grid)
        map_area[known] = colour(grid[known])

        def pixel(x, y):
            column = int(numpy.clip((x - die[0]) * scale, 0, width - 1))
            row = int(numpy.clip((die[3] - y) * scale, 0, height - 1))
            return column, row

        for instance in arguments.instances:
            x, y, _ = placements[instance]
            left, bottom = pixel(x, y)
            right, top_row = pixel(x + block_size[0], y + block_size[1])
            frame(map_area, left, top_row, right, bottom, (40, 40, 40))
        for _, x0, y0, x1, y1 in taps:
            left, bottom = pixel(x0, y0)
            right, top_row = pixel(x1, y1)
            left, right = min(left, right - 4), max(right, left + 4)
            if bottom > height / 2:
                map_area[height - 6:height, left:right + 1] = (0, 0, 0)
            else:
                map_area[0:6, left:right + 1] = (0, 0, 0)
        column, row = pixel(points[worst, 0], points[worst, 1])
        for delta in range(-7, 8):
            for y, x in ((row + delta, column), (row, column + delta)):
                if 0 <= y < height and 0 <= x < width:
                    map_area[y, x] = (255, 0, 0)

        draw_text(image, f"{rail} AT {arguments.load_factor:g} x FULL LOAD, LEVELS' WORST POINTS SUMMED "
                         f"{bound_mv:.2f} mV ({bound_pct:.3f}%), LIMIT {arguments.limit_pct:g}%".replace("'", ""), margin, 6)
        draw_text(image, f"MAP OF BOTH LEVELS ADDED: WORST {worst_mv:.2f} mV ({worst_pct:.3f}%) IN {places[worst]}, "
                         f"RED. TAPS BLACK", margin, 28)
        bar_left = margin + width + 12
        ramp = colour(numpy.linspace(1.0, 0.0, height))
        image[top_band:top_band + height, bar_left:bar_left + 14] = ramp[:, None, :]
        draw_text(image, f"{bound_mv:.2f} mV", bar_left + 20, top_band)
        draw_text(image, f"{bound_pct:.3f}%", bar_left + 20, top_band + 18)
        draw_text(image, "0 mV", bar_left + 20, top_band + height - 14)

        sources = ", ".join(os.path.join(run, "ir", f"{rail}.voltage.csv") for run in runs.values())
        path = os.path.join(arguments.out, f"ir_{rail.lower()}.png")
        write_png(path, image, {
            "Title": f"{rail} static drop at {arguments.load_factor:g} times full-load power, levels' worst points "
                     f"summed {bound_mv:.3f} mV ({bound_pct:.3f}%)",
            "Software": "scripts/ir_pictures.py",
            "Source": sources,
            "Description": f"map of both levels added, worst {worst_mv:.3f} mV ({worst_pct:.3f}% of "
                           f"{arguments.supply_v:g} V) in {places[worst]}; levels' worst points summed "
                           f"{bound_mv:.3f} mV ({bound_pct:.3f}%), limit {arguments.limit_pct:g}%",
        })
        size = os.path.getsize(path)
        print(f"ir-pictures: wrote {path}, {size} bytes")
        if size > arguments.max_kb * 1000:
            os.remove(path)
            sys.exit(f"ir-pictures: {path} took {size} bytes, over {arguments.max_kb:g} kB, and was removed")


if __name__ == "__main__":
    main()
