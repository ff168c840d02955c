"""Replace the abstract cells of hardened blocks in a streamed GDS by their own layouts."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="streamed layout, rewritten in place")
    parser.add_argument("--block", action="append", required=True, help="GDS of a hardened block whose top cell is used")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    blocks = []
    for block_gds in arguments.block:
        name = db.Layout()
        name.read(block_gds)
        blocks.append(name.top_cell().name)
        target = layout.cell(blocks[-1])
        if target is None or not target.is_empty():
            raise SystemExit(f"merge: {arguments.gds} has no empty abstract cell {blocks[-1]}")

    # Cells of the same name (the kit's cells) are the same layout in both files, so the block's copies replace them.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for block_gds in arguments.block:
        layout.read(block_gds, options)
    for name in blocks:
        if layout.cell(name).is_empty():
            raise SystemExit(f"merge: cell {name} has no layout after the merge")
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"merge: {len(layout.top_cells())} top cells after the merge")
    layout.write(arguments.gds)
    print(f"merge: {arguments.gds} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
