import argparse
import sys

import odb

from port_buffers import nearest_edge

INWARD = {"north": (0, -1), "south": (0, 1), "east": (-1, 0), "west": (1, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--distance-um", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
    port = block.findBTerm(options.port)
    if port is None or port.getNet() is None or not list(port.getBPins()):
        sys.exit(f"move port buffer: no placed port {options.port} with a net")
    cells = {iterm.getInst().getName(): iterm.getInst() for iterm in port.getNet().getITerms()}
    if len(cells) != 1:
        sys.exit(f"move port buffer: {options.port} meets {len(cells)} cells")
    cell = next(iter(cells.values()))

    # The cell moves straight away from the pin's edge, so its distance grows by the full step.
    edge = nearest_edge(list(port.getBPins())[0].getBBox(), block.getDieArea())
    step = round(options.distance_um * block.getDbUnitsPerMicron())
    x, y = cell.getLocation()
    x += INWARD[edge][0] * step
    y += INWARD[edge][1] * step
    die = block.getDieArea()
    if not (die.xMin() <= x <= die.xMax() and die.yMin() <= y <= die.yMax()):
        sys.exit(f"move port buffer: {cell.getName()} would leave the die")
    # The top's port buffers are fixed beside their pins, and odb moves only a placed cell.
    cell.setPlacementStatus("PLACED")
    cell.setLocation(x, y)
    odb.write_db(database, options.out)
    print(f"move port buffer: {cell.getName()} of {options.port} moved {options.distance_um} um from the {edge} edge")


if __name__ == "__main__":
    main()
