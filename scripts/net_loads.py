import argparse

import odb


def layer_capacitance_pf_per_um(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise SystemExit(f'no layer {name} in the technology')
    width_um = layer.getWidth() / tech.getDbUnitsPerMicron()
    return layer.getCapacitance() * width_um + 2.0 * layer.getEdgeCapacitance()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--db', required=True)
    parser.add_argument('--layer', default='Metal3')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    for path in arguments.lef:
        odb.read_lef(db, path)
    odb.read_db(db, arguments.db)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    capacitance = layer_capacitance_pf_per_um(db.getTech(), arguments.layer)

    # Half-perimeter of each net's pins on one routing layer: an estimate for a level without extraction.
    count = 0
    with open(arguments.out, 'w') as handle:
        handle.write(f'# wire estimate: {capacitance * 1e3:.4f} fF/um on {arguments.layer}\n')
        for net in block.getNets():
            if net.getSigType() in ('POWER', 'GROUND'):
                continue
            xs = []
            ys = []
            for term in net.getITerms():
                found, x, y = term.getAvgXY()
                if not found:
                    box = term.getInst().getBBox()
                    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                xs.append(x)
                ys.append(y)
            for term in net.getBTerms():
                box = term.getBBox()
                xs.append((box.xMin() + box.xMax()) // 2)
                ys.append((box.yMin() + box.yMax()) // 2)
            if len(xs) < 2:
                continue
            length_um = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / units
            name = net.getName().replace('{', '\\{').replace('}', '\\}')
            handle.write(f'wire_load {{{name}}} {length_um * capacitance:.6g}\n')
            count += 1
    print(f'net loads: {count} nets, {capacitance * 1e3:.4f} fF/um on {arguments.layer}')


if __name__ == '__main__':
    main()
