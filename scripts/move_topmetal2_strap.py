"""Write a copy of a GDS with one wide TopMetal2 strap of the top cell moved close to its neighbour."""

import argparse
import json

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values")
    parser.add_argument("--gap", type=float, default=4.0, help="spacing left to the neighbour, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    values = json.load(open(arguments.rules))["drc_rules"]
    width = float(values["TM2_bR_w"])
    run = float(values["TM2_bR_cr"])
    layer = None
    for line in open(arguments.map):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            layer = (int(fields[2]), int(fields[3]))
    if layer is None:
        raise SystemExit("move-strap: no TopMetal2 layer in the map")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    index = layout.find_layer(*layer)
    if top is None or index is None:
        raise SystemExit(f"move-strap: no TopMetal2 in {arguments.top}")
    dbu = layout.dbu
    wide = round(width / dbu)
    overlap = round(2 * run / dbu)
    gap = round(arguments.gap / dbu)

    # CANDIDATES
    # Long wide rectangles of the top cell itself, boxes or paths as streamed from DEF, and every wide box below it as
    # a neighbour.
    straps = [shape for shape in top.shapes(index).each() if (shape.is_box() or shape.is_path())
              and shape.polygon.is_box()
              and min(shape.bbox().width(), shape.bbox().height()) > wide
              and max(shape.bbox().width(), shape.bbox().height()) > 3 * overlap]
    neighbours = [box for box in (polygon.bbox() for polygon in db.Region(top.begin_shapes_rec(index)).each())
                  if min(box.width(), box.height()) > wide]

    # NEAREST PARALLEL NEIGHBOUR
    best = None
    for shape in straps:
        strap = shape.bbox()
        horizontal = strap.width() > strap.height()
        for box in neighbours:
            if horizontal:
                common = min(strap.right, box.right) - max(strap.left, box.left)
                distance = box.bottom - strap.top if box.bottom >= strap.top else strap.bottom - box.top
                direction = db.Vector(0, 1 if box.bottom >= strap.top else -1)
            else:
                common = min(strap.top, box.top) - max(strap.bottom, box.bottom)
                distance = box.left - strap.right if box.left >= strap.right else strap.left - box.right
                direction = db.Vector(1 if box.left >= strap.right else -1, 0)
            if common > overlap and distance > gap and (best is None or distance < best[0]):
                best = (distance, shape, box, direction)
    if best is None:
        raise SystemExit(f"move-strap: no wide TopMetal2 strap with a parallel neighbour in {arguments.top}")

    distance, shape, box, direction = best
    before = shape.bbox()
    shape.transform(db.Trans(direction * (distance - gap)))
    print(f"move-strap: strap {before.to_dtype(dbu)} moved to {shape.bbox().to_dtype(dbu)}, "
          f"{arguments.gap} um from {box.to_dtype(dbu)}")
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
