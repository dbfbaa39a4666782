import sys

import odb


def lengths(path, names):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    result = {}
    for name in names:
        net = block.findNet(name)
        wire = net.getWire() if net is not None else None
        vias = 0
        if wire is not None:
            vias = sum(1 for index in range(wire.length()) if wire.getOpcode(index) & 0x1f in (7, 8))
        result[name] = (wire.getLength() if wire is not None else None, vias)
    return result


def main():
    listing, *paths = sys.argv[1:]
    with open(listing) as stream:
        names = [line.strip() for line in stream if line.strip()]
    tables = [lengths(path, names) for path in paths]
    print("net " + " ".join(f"{path}(um,vias)" for path in paths))
    for name in names:
        cells = []
        for table in tables:
            length, vias = table[name]
            cells.append("-" if length is None else f"{length / 1000:.3f},{vias}")
        print(name, *cells)
    for path, table in zip(paths, tables):
        routed = [value for value in table.values() if value[0] is not None]
        print(f"length: {path}: {len(routed)} nets, {sum(v[0] for v in routed) / 1000:.3f} um, "
              f"{sum(v[1] for v in routed)} vias")


if __name__ == "__main__":
    main()
