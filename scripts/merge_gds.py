"""Replace the abstract cells of hardened blocks in a streamed GDS by their own layouts."""

import argparse
import re

import klayout.db as db

# DEF orientations as a rotation or mirror of the cell about its origin. The DEF location is the lower-left corner of
# the placed outline, so each needs its own shift by the outline's width and height.
ORIENTATIONS = {
    "N": (db.Trans.R0, 0, 0),
    "S": (db.Trans.R180, 1, 1),
    "FN": (db.Trans.M90, 1, 0),
    "FS": (db.Trans.M0, 0, 1),
}


def placements(def_file, names):
    units = None
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in names:
                found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None:
        raise SystemExit(f"merge: no units in {def_file}")
    return units, found


def outline(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                if units is None or x0 != 0 or y0 != 0:
                    raise SystemExit(f"merge: {def_file} has no units before its die area, or a die not at the origin")
                return x1 / units, y1 / units
    raise SystemExit(f"merge: no die area in {def_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="streamed layout, rewritten in place")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF it was streamed from")
    parser.add_argument("--block", action="append", required=True,
                        help="GDS of a hardened block whose top cell is used, with its DEF beside it")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    blocks = []
    for block_gds in arguments.block:
        block = db.Layout()
        block.read(block_gds)
        blocks.append(block.top_cell().name)
        target = layout.cell(blocks[-1])
        if target is None or not target.is_empty():
            raise SystemExit(f"merge: {arguments.gds} has no empty abstract cell {blocks[-1]}")

    # Cells of the same name (the kit's cells) are the same layout in both files, so the block's copies replace them.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for block_gds in arguments.block:
        layout.read(block_gds, options)

    # The abstract had no size in the stream, so its mirrored instances sit at the wrong place: each instance is placed
    # again from the DEF, with the block's die as its outline.
    units, found = placements(arguments.def_file, set(blocks))
    scale = 1.0 / (units * layout.dbu)
    for name in blocks:
        cell = layout.cell(name)
        if cell.is_empty():
            raise SystemExit(f"merge: cell {name} has no layout after the merge")
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.delete()
        block_gds = arguments.block[blocks.index(name)]
        width, height = (round(size / layout.dbu) for size in outline(block_gds[: -len(".gds")] + ".def"))
        placed = [entry for entry in found if entry[1] == name]
        if not placed:
            raise SystemExit(f"merge: the DEF places no {name}")
        for instance_name, _, x, y, orientation in placed:
            if orientation not in ORIENTATIONS:
                raise SystemExit(f"merge: orientation {orientation} of {instance_name} is not handled")
            code, shift_x, shift_y = ORIENTATIONS[orientation]
            x = round(x * scale) + shift_x * width
            y = round(y * scale) + shift_y * height
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y) * code))
        print(f"merge: {len(placed)} instances of {name} placed from the DEF")
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"merge: {len(layout.top_cells())} top cells after the merge")
    layout.write(arguments.gds)
    print(f"merge: {arguments.gds} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
