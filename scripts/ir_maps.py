"""Draw the full-load IR drop of each rail and level from sign-off's grid files, and hold the levels' sum to the limit."""

import argparse
import csv
import json
import os
import re
import struct
import sys
import time
import tomllib
import traceback
import zlib

import numpy

from summary import write_summary


# FONT
# Rows of 5 x 7 glyphs, most significant bit on the left.
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E11111F111111", "B": "1E11111E11111E",
    "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C",
    "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111",
    "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04",
    "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    "m": "00001A15151111", "u": "0000111111130D", ".": "00000000000C0C", "%": "18190204081303",
    "_": "0000000000001F", "-": "0000001F000000", ":": "000C0C000C0C00", " ": "00000000000000",
    "(": "02040808080402", ")": "08040202020408", "/": "00010204081000", ",": "000000000C0408",
    "=": "00001F001F0000", "x": "0000110A040A11",
}

# Viridis at five stops.
COLOURS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
BACKGROUND = (232, 232, 232)


def colour(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    lower = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    fraction = (position - lower)[..., None]
    return (COLOURS[lower] * (1 - fraction) + COLOURS[lower + 1] * fraction).astype(numpy.uint8)


# Text entries (keyword and Latin-1 value) go into tEXt chunks, for example the script that made the picture.
def write_png(path, image, text=None):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for keyword, value in (text or {}).items():
            png.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def draw_text(image, text, left, top, scale=2, ink=(0, 0, 0)):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS[" "])
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * scale
                    x = left + column * scale
                    image[y:y + scale, x:x + scale] = ink
        left += 6 * scale


# GRID FILES
def read_table(path, columns, label=None):
    if not os.path.isfile(path):
        raise RuntimeError(f"no file {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in columns if name not in header]
        if missing:
            raise RuntimeError(f"{path} has no column {', '.join(missing)} (header {header})")
        positions = [header.index(name) for name in columns]
        labels = [] if label in header else None
        values = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                if len(row) != len(header):
                    raise ValueError
                values.append([float(row[position]) for position in positions])
                if labels is not None:
                    labels.append(row[header.index(label)])
            except ValueError:
                raise RuntimeError(f"unparsed line {number} of {path}: {','.join(row)[:120]}")
    if not values:
        raise RuntimeError(f"{path} holds no rows")
    return numpy.array(values), labels


# HEAT MAP
# Each pixel takes the worst value that falls in it. For pins, empty pixels next to filled ones take their neighbours'
# worst, so that the gaps between cell rows close up.
def raster(extent, scale, size, points, values, spread=0):
    width, height = size
    grid = numpy.full((height, width), numpy.nan)
    columns = numpy.clip(((points[:, 0] - extent[0]) * scale).astype(int), 0, width - 1)
    rows = numpy.clip(((extent[3] - points[:, 1]) * scale).astype(int), 0, height - 1)
    filled = numpy.full((height, width), -numpy.inf)
    numpy.maximum.at(filled, (rows, columns), values)
    grid[numpy.isfinite(filled)] = filled[numpy.isfinite(filled)]
    for _ in range(spread):
        padded = numpy.pad(numpy.nan_to_num(grid, nan=-numpy.inf), 1, constant_values=-numpy.inf)
        neighbours = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        empty = numpy.isnan(grid) & numpy.isfinite(neighbours)
        grid[empty] = neighbours[empty]
    return grid


# Points along each grid segment, two to a pixel, with the segment that each belongs to.
def segment_points(segments, scale):
    lengths = numpy.maximum(numpy.abs(segments[:, 2] - segments[:, 0]), numpy.abs(segments[:, 3] - segments[:, 1]))
    steps = numpy.maximum(1, numpy.ceil(lengths * scale * 2).astype(int))
    counts = steps + 1
    index = numpy.repeat(numpy.arange(len(segments)), counts)
    offsets = (numpy.arange(len(index)) - numpy.repeat(numpy.cumsum(counts) - counts, counts)) / numpy.repeat(steps, counts)
    x = segments[index, 0] + (segments[index, 2] - segments[index, 0]) * offsets
    y = segments[index, 1] + (segments[index, 3] - segments[index, 1]) * offsets
    return numpy.stack([x, y], axis=1), index


def picture(path, grid, title, low_label, high_label, marker=None):
    height, width = grid.shape
    top_band, right_band, margin = 28, 150, 10
    image = numpy.full((height + top_band + margin, width + right_band + 2 * margin, 3), 255, dtype=numpy.uint8)
    map_area = image[top_band:top_band + height, margin:margin + width]
    map_area[:] = BACKGROUND
    known = ~numpy.isnan(grid)
    map_area[known] = colour(grid[known])
    if marker is not None:
        row, column = marker
        for delta in range(-6, 7):
            for y, x in ((row + delta, column), (row, column + delta)):
                if 0 <= y < height and 0 <= x < width:
                    map_area[y, x] = (255, 0, 0)
    draw_text(image, title, margin, 7)
    bar_left = margin + width + 12
    bar_height = max(height, 60)
    if top_band + bar_height > image.shape[0]:
        image = numpy.concatenate([image, numpy.full((top_band + bar_height - image.shape[0], image.shape[1], 3), 255,
                                                     dtype=numpy.uint8)])
    ramp = colour(numpy.linspace(1.0, 0.0, bar_height))
    image[top_band:top_band + bar_height, bar_left:bar_left + 14] = ramp[:, None, :]
    draw_text(image, high_label, bar_left + 20, top_band)
    draw_text(image, low_label, bar_left + 20, top_band + bar_height - 14)
    write_png(path, image)


def map_size(extent, pixels):
    span_x = extent[2] - extent[0]
    span_y = extent[3] - extent[1]
    scale = pixels / max(span_x, span_y)
    return scale, (max(20, int(round(span_x * scale))), max(20, int(round(span_y * scale))))


# SIGN-OFF RUN
def run_power(run, config):
    report_file = os.path.join(run, "report.json")
    if not os.path.isfile(report_file):
        raise RuntimeError(f"no {report_file}")
    report = json.load(open(report_file))
    for check in ("power", "ir"):
        result = report.get("checks", {}).get(check)
        if result is None or check in report.get("not_run", []):
            raise RuntimeError(f"the sign-off run in {run} did not run its {check} check")
        if result.get("status") not in ("pass", "fail"):
            reasons = "; ".join(item.get("text", "") for item in result.get("items", []))[:300]
            raise RuntimeError(f"the {check} check of the sign-off run in {run} ended {result.get('status')}: {reasons}")
    power = report["checks"]["power"]
    figures = {key: value.get("value") if isinstance(value, dict) else value
               for key, value in power.get("figures", {}).items()}
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise RuntimeError(f"the sign-off run in {run} gives no power_mw")
    settings = tomllib.load(open(config, "rb")).get("power", {})
    window = {}
    workload = settings.get("workload", "")
    log = os.path.join(run, "bench", f"run.{workload}.log")
    printed = {}
    if os.path.isfile(log):
        for line in open(log):
            found = re.match(r"FIGURE (\S+) (\S+)", line)
            if found:
                printed[found.group(1)] = found.group(2)
    for bound in ("from_ns", "to_ns"):
        value = settings.get(bound)
        if isinstance(value, str):
            if value not in printed:
                raise RuntimeError(f"the workload run {workload} of {run} does not print {value}")
            value = float(printed[value])
        if value is not None:
            window[bound] = float(value)
    return report, power, figures, workload, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level's sign-off run folder")
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=TOML",
                        help="the level's sign-off configuration, for its power window; default signoff/LEVEL.toml")
    parser.add_argument("--hardened", help="a hardened level, placed in another level as --instances")
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply-v", type=float, default=1.2)
    parser.add_argument("--load-factor", type=float, default=1.25, help="power of the requirement over the workload's")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop of all levels together at that power")
    parser.add_argument("--size", type=int, default=1200, help="longer side of a map in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    failures = []
    notes = []
    configs = dict(entry.split("=", 1) for entry in arguments.config)
    rails = arguments.rails.split(",")
    sums = {rail: 0.0 for rail in rails}
    worst_drops = {}
    instance_drops = {}
    hardened = {arguments.hardened: arguments.instances} if arguments.hardened else {}

    def figure(key, value):
        lines.append(f"figure {key} {value}")
        print(f"ir-maps: {key} {value}")

    try:
        figure("supply_v", arguments.supply_v)
        figure("load_factor", arguments.load_factor)
        figure("limit_pct", arguments.limit_pct)
        for entry in arguments.run:
            level, run = entry.split("=", 1)
            report, power, power_figures, workload, window = run_power(run, configs.get(level, f"signoff/{level}.toml"))

            # POWER OF THE RUN
            for key, value in sorted(power_figures.items()):
                if key.endswith("_mw") or key.endswith("_ns") or key.endswith("_nj"):
                    figure(f"{level}_{key}", f"{value:.3f}")
            for bound, value in window.items():
                figure(f"{level}_window_{bound}", f"{value:.0f}")
            if len(window) == 2:
                figure(f"{level}_window_ns", f"{window['to_ns'] - window['from_ns']:.0f}")
            notes.append(f"{level}: the sign-off run in {run} ({report.get('verdict', 'no verdict')}) took "
                         f"{power_figures['power_mw']:.2f} mW from the workload run '{workload}'"
                         + (f" between {window['from_ns']:.0f} and {window['to_ns']:.0f} ns" if len(window) == 2
                            else " over the whole run")
                         + f", power check {power.get('status')}, ir check {report['checks']['ir'].get('status')}")
            for note in power.get("notes", []):
                notes.append(f"{level}: power note: {note}")

            # RAILS
            for rail in rails:
                voltage, names = read_table(os.path.join(run, "ir", f"{rail}.voltage.csv"),
                                            ["X location", "Y location", "Voltage"], "Instance")
                current, _ = read_table(os.path.join(run, "ir", f"{rail}.current.csv"),
                                     ["Node0 X location", "Node0 Y location", "Node1 X location", "Node1 Y location",
                                      "Current"])
                drop = voltage[:, 2] if rail == arguments.ground else arguments.supply_v - voltage[:, 2]
                worst = int(numpy.argmax(drop))
                worst_mv = drop[worst] * 1000
                worst_pct = drop[worst] / arguments.supply_v * 100
                sums[rail] += drop[worst]
                worst_drops[level, rail] = drop[worst]
                for instances in hardened.values():
                    for instance in instances:
                        found = [value for name, value in zip(names or [], drop) if name == instance]
                        if found:
                            instance_drops[instance, rail] = max(found)
                key = f"{level}_{rail.lower()}"
                figure(f"{key}_pins", len(drop))
                figure(f"{key}_drop_mv", f"{worst_mv:.3f}")
                figure(f"{key}_drop_pct", f"{worst_pct:.3f}")
                figure(f"{key}_drop_scaled_pct", f"{worst_pct * arguments.load_factor:.3f}")
                figure(f"{key}_drop_mean_mv", f"{drop.mean() * 1000:.3f}")
                figure(f"{key}_current_max_ma", f"{numpy.abs(current[:, 4]).max() * 1000:.3f}")
                notes.append(f"{level} {rail}: worst drop {worst_mv:.3f} mV at ({voltage[worst, 0]:.2f}, "
                             f"{voltage[worst, 1]:.2f}) um")

                # MAPS
                ends = numpy.concatenate([current[:, 0:2], current[:, 2:4], voltage[:, 0:2]])
                extent = (ends[:, 0].min(), ends[:, 1].min(), ends[:, 0].max(), ends[:, 1].max())
                scale, size = map_size(extent, arguments.size)
                top_value = max(drop.max(), 1e-9)
                grid = raster(extent, scale, size, voltage[:, 0:2], drop / top_value, spread=4)
                marker = (int((extent[3] - voltage[worst, 1]) * scale), int((voltage[worst, 0] - extent[0]) * scale))
                picture(os.path.join(arguments.out, f"{level}_{rail}_drop.png"), grid,
                        f"{level.upper()} {rail} DROP AT FULL LOAD, WORST {worst_mv:.2f} mV ({worst_pct:.3f}%)",
                        "0 mV", f"{worst_mv:.2f} mV", marker)
                amperes = numpy.abs(current[:, 4])
                peak = max(amperes.max(), 1e-15)
                points, index = segment_points(current[:, 0:4], scale)
                shade = numpy.clip(numpy.log10(numpy.maximum(amperes[index], peak * 1e-4) / peak) / 4 + 1, 0, 1)
                grid = raster(extent, scale, size, points, shade)
                picture(os.path.join(arguments.out, f"{level}_{rail}_current.png"), grid,
                        f"{level.upper()} {rail} GRID CURRENT AT FULL LOAD (LOG)",
                        "PEAK/10000", f"{peak * 1e3:.3f} mA")

        # LEVELS TOGETHER
        # Static drop is linear in current, so the requirement's power scales every level's drop by the same factor.
        # The worst points of the levels need not lie on one path, so their sum bounds the drop from above.
        for rail in rails:
            total_pct = sums[rail] * arguments.load_factor / arguments.supply_v * 100
            figure(f"{rail.lower()}_drop_sum_scaled_mv", f"{sums[rail] * arguments.load_factor * 1000:.3f}")
            figure(f"{rail.lower()}_drop_sum_scaled_pct", f"{total_pct:.3f}")
            if total_pct > arguments.limit_pct:
                failures.append(f"{rail} drop of all levels at {arguments.load_factor} times full load is "
                                f"{total_pct:.3f}%, over {arguments.limit_pct}%")

            # Along the path: the top's drop at each copy of a hardened level, plus that level's own worst drop.
            for level, instances in hardened.items():
                if (level, rail) not in worst_drops:
                    continue
                paths = [instance_drops[instance, rail] + worst_drops[level, rail] for instance in instances
                         if (instance, rail) in instance_drops]
                if len(paths) != len(instances):
                    notes.append(f"{rail}: not every copy of {level} has a pin in the grid files, no path figure")
                    continue
                figure(f"{rail.lower()}_drop_path_{level}_scaled_pct",
                       f"{max(paths) * arguments.load_factor / arguments.supply_v * 100:.3f}")
    except Exception as error:
        traceback.print_exc()
        failures.append(f"check did not run: {error}")

    figure("runtime_s", f"{time.time() - start:.1f}")
    with open(os.path.join(arguments.out, "power.txt"), "w") as record:
        record.write("\n".join(notes) + "\n")
    for note in notes:
        print(f"ir-maps: {note}")
    verdict = write_summary(os.path.join(arguments.out, "summary.txt"), lines, failures)
    print("ir-maps: " + verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
