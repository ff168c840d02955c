import argparse
import bisect
import pathlib
import re
import sys

from liberty_cells import parse

# The analysis readings without derates must give the model's own delays and checks within this. At the smallest load
# of the tables, write_timing_model reads up to 0.015 ns less than the analysis on the partition's longest port wires
# (slow corner), so there the analysis may lie above the model by the wider margin, and the view takes the analysis.
MODEL_TOLERANCE_NS = 0.005
LIGHT_LOAD_MARGIN_NS = 0.02

# Every check of the view is widened by this guard band. Against flat timing the merged checks read up to 0.011 ns
# short at the partition's inputs (partition_15_eco1), from the interpolation between the grid's slews.
CHECK_GUARD_NS = 0.02

CHECKS = {"setup_rising", "hold_rising", "recovery_rising", "removal_rising"}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--clock-slews", nargs="+", required=True)
    parser.add_argument("--data-slews", nargs="+", required=True)
    parser.add_argument("--block-view", action="append", default=[])
    parser.add_argument("--model-checks", nargs="*", default=[],
                        help="inputs whose checks are taken from the model, not from the analysis")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


# MODELS
def arcs(path):
    """Tables of every timing group, by pin, related pin and timing type."""
    library = parse(path)
    found = {}
    for cell in library.children("cell"):
        pins = list(cell.children("pin"))
        for bus in cell.children("bus"):
            pins += bus.children("pin")
        for pin in pins:
            for timing in pin.children("timing"):
                key = (pin.arguments[0], timing.attributes.get("related_pin", ""), timing.attributes["timing_type"])
                if key in found:
                    raise ValueError(f"{path}: two {key[2]} arcs on {key[0]} from {key[1]}")
                found[key] = {table.kind: numbers(table.attributes["values"][0]) for table in timing.groups}
    return found


def lookup(index, values, x):
    """Linear interpolation in a 1-D table, extrapolated beyond its ends as the timer does."""
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def block_clock_tables(paths):
    """Earliest and latest register insertion of each hardened block's clock pin, by input slew."""
    found = {}
    for path in paths:
        library = parse(path)
        for cell in library.children("cell"):
            for pin in cell.children("pin"):
                for timing in pin.children("timing"):
                    kind = timing.attributes["timing_type"]
                    if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                        continue
                    for table in timing.groups:
                        index = numbers(table.attributes["index_1"][0]) if "index_1" in table.attributes else [0.0]
                        found[(cell.arguments[0], pin.arguments[0], kind, table.kind)] = (
                            index, numbers(table.attributes["values"][0]))
    return found


# ANALYSIS READINGS
def analysis_readings(path):
    readings = {"output": {}, "combinational": {}, "registers": {}, "block_clock": {}, "input": {}, "clock": {}}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        if kind == "clock":
            readings["clock"][fields[1]] = float(fields[2])
        elif kind == "input":
            analysis, clock_slew, data_slew, port = fields[1:5]
            readings["input"][(analysis, port, clock_slew, data_slew)] = [
                None if value == "none" else float(value) for value in fields[5:9]]
        elif kind == "output":
            clock_slew, load, port = fields[1:4]
            readings["output"][(port, clock_slew, float(load))] = [float(value) for value in fields[4:12]]
        elif kind == "combinational":
            data_slew, load, start, port, path_delay, edge, delay = fields[1:8]
            key = (start, port, path_delay, edge, data_slew, float(load))
            value = float(delay)
            previous = readings["combinational"].get(key)
            if previous is None or (value < previous if path_delay == "min" else value > previous):
                readings["combinational"][key] = value
        elif kind in ("registers", "block_clock"):
            clock_slew, name, fall_edge = fields[1:4]
            values = [float(value) for value in fields[4:]]
            if kind == "registers":
                count, values = int(values[0]), values[1:]
            values[1] -= float(fall_edge)
            values[3] -= float(fall_edge)
            readings[kind][(name, clock_slew)] = values
        else:
            raise ValueError(f"{path}: unknown line {line!r}")
    return readings


# WRITING
def row(values):
    return ",".join(f"{value:.5f}" for value in values)


def table_text(name, template, indices, rows):
    lines = [f"        {name}({template}) {{"]
    for number, index in enumerate(indices, 1):
        lines.append(f'          index_{number}("{row(index)}");')
    body = ", \\\n                 ".join(f'"{row(values)}"' for values in rows)
    lines.append(f"          values({body});")
    lines.append("        }")
    return lines


def timing_text(related_pin, sense, kind, tables):
    lines = ["      timing() {"]
    if related_pin:
        lines.append(f'        related_pin : "{related_pin}";')
    if sense:
        lines.append(f"        timing_sense : {sense};")
    lines.append(f"        timing_type : {kind};")
    for table in tables:
        lines += table
    lines.append("      }")
    return lines


def main():
    options = arguments()
    grid = pathlib.Path(options.grid)
    clock_slews = options.clock_slews
    data_slews = options.data_slews
    clock_index = [float(value) for value in clock_slews]
    data_index = [float(value) for value in data_slews]

    def model_path(clock_slew, data_slew):
        return grid / f"{options.corner}_clock_{clock_slew}_data_{data_slew}.lib"

    models = {(clock, data): arcs(model_path(clock, data)) for clock in clock_slews for data in data_slews}
    base_path = model_path(clock_slews[0], data_slews[0])
    base_text = base_path.read_text()
    match = re.search(r'variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)', base_text)
    if not match:
        raise SystemExit(f"timing view: no load index in {base_path}")
    load_index = numbers(match.group(1))
    readings = analysis_readings(grid / f"{options.corner}_readings.txt")
    outputs = readings["output"]
    combinational = readings["combinational"]
    registers = readings["registers"]
    block_clocks = readings["block_clock"]
    periods = readings["clock"]
    block_tables = block_clock_tables(options.block_view)
    failures = []
    base = models[(clock_slews[0], data_slews[0])]
    clock_pins = {port for (port, slew) in registers}

    def late_rows(key, table, by_clock):
        if by_clock:
            return [models[(clock, data_slews[0])][key][table] for clock in clock_slews]
        return [models[(clock_slews[0], data)][key][table] for data in data_slews]

    # A check's constraint from an input's required time: setup and recovery count back from the next edge, hold and
    # removal from this one.
    def constraint(analysis, key, table, clock_slew, data_slew):
        pin, related_pin, kind = key
        required = readings["input"][(analysis, pin, clock_slew, data_slew)]
        column = (0 if kind in ("setup_rising", "recovery_rising") else 2) + (0 if table == "rise_constraint" else 1)
        if required[column] is None:
            raise SystemExit(f"timing view: {pin} has a {kind} arc but no required time")
        if kind in ("setup_rising", "recovery_rising"):
            return periods[related_pin] - required[column]
        return required[column]

    # An asynchronous input's recovery counts from the edge at the clock pin without the partition's insertion, which
    # the next level may leave out of an absolute bound on it (the top's reset bypass in shift).
    def check_value(key, table, clock, data):
        value = constraint("derated", key, table, clock, data)
        if key[2] in ("setup_rising", "recovery_rising") and ("ideal", key[0], clock_slews[0], data) in readings["input"]:
            value = max(value, constraint("ideal", key, table, clock_slews[0], data))
        return value + CHECK_GUARD_NS

    def check_rows(key, table):
        rows = []
        for clock in clock_slews:
            values = []
            for data in data_slews:
                model = models[(clock, data)][key][table][0]
                if key[0] in options.model_checks:
                    values.append(model + CHECK_GUARD_NS)
                    continue
                nominal = constraint("nominal", key, table, clock, data)
                if abs(model - nominal) > MODEL_TOLERANCE_NS:
                    failures.append(f"{key[0]} {key[2]} {table} at clock slew {clock} and data slew {data}: model "
                                    f"{model:.4f} ns, analysis without derates {nominal:.4f} ns")
                values.append(check_value(key, table, clock, data))
            rows.append(values)
        return rows

    # Register insertion by clock slew, with the hardened blocks' registers behind their clock pins
    def insertion(port, side, edge):
        column = {"min": {"rise": 0, "fall": 1}, "max": {"rise": 2, "fall": 3}}[side][edge]
        values = []
        for clock_slew in clock_slews:
            bounds = registers[(port, clock_slew)]
            candidates = [bounds[column]]
            for (pin, slew), timing in block_clocks.items():
                if slew != clock_slew or not pin.endswith("/" + port.split("/")[-1]):
                    continue
                instance_cell = block_cell.get(pin.split("/")[0])
                arrival = timing[column]
                pin_slew = timing[4 + column]
                kind = f"{side}_clock_tree_path"
                table = "cell_rise" if edge == "rise" else "cell_fall"
                index, insertion_values = block_tables[(instance_cell, pin.split("/")[-1], kind, table)]
                candidates.append(arrival + lookup(index, insertion_values, pin_slew))
            values.append(min(candidates) if side == "min" else max(candidates))
        return values

    block_cell = {}
    for (pin, slew) in block_clocks:
        cells = {cell for (cell, clock, kind, table) in block_tables}
        if len(cells) != 1:
            raise SystemExit("timing view: a hardened block's clock pin needs exactly one block view")
        block_cell[pin.split("/")[0]] = next(iter(cells))

    ratios = []

    def arc_lines(pin, related_pin, sense, kind):
        key = (pin, related_pin, kind)
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            side = kind[:3]
            tables = [table_text(name, "clock_slew", [clock_index], [insertion(pin, side, edge)])
                      for name, edge in (("cell_rise", "rise"), ("cell_fall", "fall"))]
            return timing_text(related_pin, sense, kind, tables)
        if kind in CHECKS:
            tables = [table_text(name, "clock_slew_by_data_slew", [clock_index, data_index], check_rows(key, name))
                      for name in base[key]]
            return timing_text(related_pin, sense, kind, tables)
        if kind not in ("rising_edge", "combinational"):
            raise SystemExit(f"timing view: no merge for {kind} arcs on {pin}")

        by_clock = kind == "rising_edge"
        template = "clock_slew_by_load" if by_clock else "data_slew_by_load"
        slews = clock_slews if by_clock else data_slews
        index = [clock_index if by_clock else data_index, load_index]
        names = list(base[key])
        tables = {"late": {}, "early": {}}
        for name in names:
            edge = "rise" if "rise" in name else "fall"
            delay = name.startswith("cell")
            rows = {"late": [], "early": []}
            for slew_number, slew in enumerate(slews):
                values = {"late": [], "early": []}
                for load_number, load in enumerate(load_index):
                    model = late_rows(key, name, by_clock)[slew_number][load_number]
                    if by_clock:
                        reading = outputs[(pin, slew, load)]
                        offset = (0 if delay else 4) + (0 if edge == "rise" else 1)
                        values["early"].append(reading[offset])
                        values["late"].append(reading[offset + 2])
                    elif delay:
                        # An arc that no early path takes (a crossing between clocks) gives no early share.
                        values["early"].append(combinational.get((related_pin, pin, "min", edge, slew, load)))
                        values["late"].append(combinational[(related_pin, pin, "max", edge, slew, load)])
                    else:
                        reading = outputs[(pin, clock_slews[0], load)]
                        values["early"].append(reading[4 if edge == "rise" else 5])
                        values["late"].append(model)
                    above = values["late"][-1] - model
                    margin = LIGHT_LOAD_MARGIN_NS if load_number == 0 else MODEL_TOLERANCE_NS
                    if delay and (above > margin or above < -MODEL_TOLERANCE_NS):
                        failures.append(f"{pin} {kind} {name} at slew {slew} and load {load}: model {model:.4f} ns, "
                                        f"late analysis {values['late'][-1]:.4f} ns")
                for side in rows:
                    rows[side].append(values[side])
            tables["late"][name] = table_text(name, template, index, rows["late"])
            if delay:
                for late_row, early_row in zip(rows["late"], rows["early"]):
                    ratios.extend(early / late for early, late in zip(early_row, late_row)
                                  if early is not None and late > 0)
        return timing_text(related_pin, sense, kind, [tables["late"][name] for name in names])

    # Rewrite every timing group of the base model
    lines = base_text.splitlines()
    written = []
    position = 0
    pin = None
    while position < len(lines):
        line = lines[position]
        pin_match = re.match(r'^    pin\("([^"]+)"\) \{$', line) or re.match(r'^      pin\("([^"]+)"\) \{$', line)
        if pin_match:
            pin = pin_match.group(1)
        if re.match(r"^\s*lu_table_template\(template_1\) \{$", line):
            written += [
                "  lu_table_template(clock_slew_by_load) {",
                "    variable_1 : input_net_transition;",
                "    variable_2 : total_output_net_capacitance;",
                f'    index_1("{row(clock_index)}");',
                f'    index_2("{row(load_index)}");',
                "  }",
                "  lu_table_template(data_slew_by_load) {",
                "    variable_1 : input_net_transition;",
                "    variable_2 : total_output_net_capacitance;",
                f'    index_1("{row(data_index)}");',
                f'    index_2("{row(load_index)}");',
                "  }",
                "  lu_table_template(clock_slew_by_data_slew) {",
                "    variable_1 : related_pin_transition;",
                "    variable_2 : constrained_pin_transition;",
                f'    index_1("{row(clock_index)}");',
                f'    index_2("{row(data_index)}");',
                "  }",
                "  lu_table_template(clock_slew) {",
                "    variable_1 : input_net_transition;",
                f'    index_1("{row(clock_index)}");',
                "  }",
            ]
            while not lines[position].strip() == "}":
                position += 1
            position += 1
            continue
        if re.match(r"^\s*timing\(\) \{$", line):
            indent = len(line) - len(line.lstrip())
            end = position + 1
            while not (lines[end].strip() == "}" and len(lines[end]) - len(lines[end].lstrip()) == indent):
                end += 1
            group = "\n".join(lines[position:end + 1])
            related = re.search(r'related_pin : "([^"]+)";', group)
            sense = re.search(r"timing_sense : (\w+);", group)
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            written += [" " * (indent - 6) + text for text in
                        arc_lines(pin, related.group(1) if related else "", sense.group(1) if sense else "", kind)]
            position = end + 1
            continue
        written.append(line)
        position += 1

    # The view holds each arc's late delay. Its early delay is at least this share of it, which a level that times
    # the view derates it by, on top of its own early derate.
    early_ratio = min(ratios) if ratios else 1.0
    written = [re.sub(r'^  comment\s*: ".*";$', f'  comment : "early delay at least {early_ratio:.4f} of each arc\'s '
                      f'delay";', line) for line in written]
    (grid / f"{options.corner}_early_ratio.txt").write_text(f"{early_ratio:.4f}\n")
    (grid / f"{options.corner}_differences.txt").write_text("".join(line + "\n" for line in failures))
    if failures:
        print("\n".join(failures[:20]), file=sys.stderr)
        raise SystemExit(f"timing view: {len(failures)} late readings differ from the model")
    pathlib.Path(options.out).write_text("\n".join(written) + "\n")
    counts = {}
    for key in base:
        counts[key[2]] = counts.get(key[2], 0) + 1
    print(f"timing view {options.out}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + f", early delay at least {early_ratio:.4f} of the late")


if __name__ == "__main__":
    sys.exit(main())
