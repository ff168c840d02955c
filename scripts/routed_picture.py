"""Render a routed level's GDS to a small PNG, with blocks and macros as boxes, cells, routing and supply straps."""

import argparse
import os
import re
import sys

import klayout.db as db
import numpy

from ir_maps import write_png
from topmetal2_spacing import map_layer


# Drawn in this order over white, each with its colour and opacity. Cells go over the wires, so that the logic shows
# where the routing is dense, and the supply straps over everything stay light.
STYLE = [
    ("blocks", None, (205, 205, 205), 1.0),
    ("macros", None, (150, 150, 150), 1.0),
    ("Metal2", "Metal2", (60, 120, 230), 0.7),
    ("Metal3", "Metal3", (40, 170, 80), 0.7),
    ("Metal4", "Metal4", (230, 120, 40), 0.7),
    ("Metal5", "Metal5", (170, 70, 200), 0.7),
    ("TopMetal1", "TopMetal1", (120, 80, 40), 0.5),
    ("cells", None, (30, 40, 100), 0.4),
    ("TopMetal2", "TopMetal2", (230, 170, 0), 0.3),
]
OVERSAMPLING = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--block", action="append", default=[],
                        help="a cell drawn as a box, a hardened level or a macro; repeat for each")
    parser.add_argument("--cells", default=r"^sg13g2_", help="cells drawn by their outline")
    parser.add_argument("--skip", default=r"^sg13g2_(fill|decap)", help="cells left out, such as fill")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--max-kb", type=float, default=300, help="largest file that the picture may take")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        sys.exit(f"routed-picture: no file {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell for cell in layout.each_cell() if cell.name == arguments.top]
    if not tops:
        sys.exit(f"routed-picture: no cell {arguments.top} in {arguments.gds}")
    top = tops[0]

    # BOXES
    # Only the level's own wires are drawn. Blocks and the macros inside them become boxes, and cells their outlines.
    boxes = {name: [] for name, *_ in STYLE}
    cells = re.compile(arguments.cells)
    skip = re.compile(arguments.skip)
    for instance in top.each_inst():
        name = instance.cell.name
        if name in arguments.block:
            boxes["blocks"].append(instance.dbbox())
            for inner in instance.cell.each_inst():
                if inner.cell.name in arguments.block:
                    boxes["macros"].append(inner.dbbox().transformed(instance.dcplx_trans))
        elif cells.search(name) and not skip.search(name):
            boxes["cells"].append(instance.dbbox())
    for name, kit_layer, *_ in STYLE:
        if kit_layer is None:
            continue
        index = layout.find_layer(*map_layer(arguments.map, kit_layer, "NET"))
        if index is not None:
            boxes[name] = [shape.dbbox() for shape in top.shapes(index).each()]
    print("routed-picture: " + ", ".join(f"{len(found)} {name}" for name, found in boxes.items()))
    wires = sum(len(boxes[name]) for name, kit_layer, *_ in STYLE if kit_layer)
    if not (boxes["blocks"] or boxes["cells"]) or not wires:
        sys.exit(f"routed-picture: {arguments.top} in {arguments.gds} has no cells or no wires to draw")

    # RASTER
    # Each layer is drawn at OVERSAMPLING times the size and averaged down, so a wire narrower than a pixel shows as a
    # lighter line instead of vanishing or filling the pixel.
    outline = top.dbbox()
    scale = arguments.width * OVERSAMPLING / outline.width()
    width = arguments.width * OVERSAMPLING
    height = max(OVERSAMPLING, int(round(outline.height() * scale / OVERSAMPLING)) * OVERSAMPLING)
    image = numpy.full((height // OVERSAMPLING, arguments.width, 3), 255.0)
    for name, _, ink, opacity in STYLE:
        if not boxes[name]:
            continue
        mask = numpy.zeros((height, width), dtype=bool)
        for box in boxes[name]:
            left = int(numpy.clip((box.left - outline.left) * scale, 0, width - 1))
            right = int(numpy.clip(numpy.ceil((box.right - outline.left) * scale), left + 1, width))
            top_row = int(numpy.clip((outline.top - box.top) * scale, 0, height - 1))
            bottom_row = int(numpy.clip(numpy.ceil((outline.top - box.bottom) * scale), top_row + 1, height))
            mask[top_row:bottom_row, left:right] = True
        cover = mask.reshape(height // OVERSAMPLING, OVERSAMPLING, arguments.width, OVERSAMPLING).mean(axis=(1, 3))
        alpha = (cover * opacity)[..., None]
        image = image * (1 - alpha) + numpy.array(ink, dtype=float) * alpha

    # Colours are rounded to steps of 24, which keeps a dense layout's file small without a visible change.
    pixels = (numpy.round(image / 24) * 24).clip(0, 255).astype(numpy.uint8)
    pixels[[0, -1], :] = 60
    pixels[:, [0, -1]] = 60
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    write_png(arguments.out, pixels, {
        "Title": f"{arguments.top}, routed",
        "Software": "scripts/routed_picture.py",
        "Source": arguments.gds,
    })
    size = os.path.getsize(arguments.out)
    print(f"routed-picture: wrote {arguments.out}, {arguments.width} x {pixels.shape[0]}, {size} bytes")
    if size > arguments.max_kb * 1000:
        os.remove(arguments.out)
        sys.exit(f"routed-picture: {arguments.out} took {size} bytes, over {arguments.max_kb:g} kB, and was removed")


if __name__ == "__main__":
    main()
