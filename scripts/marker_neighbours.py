"""Held route, stuck markers: lists the routed signal nets with a wire or via within RADIUS um of a
router marker, on the marker's layer or a layer next to it, so that they can be routed again
beside the marker's own nets. A marker against a macro's obstruction or a supply strap names no
other signal net, and routing its own net again in the same held surroundings repeats it.
Usage: openroad -python scripts/marker_neighbours.py DATABASE.odb DRC.rpt RADIUS OUT.txt"""
import re
import sys

import odb

MARKER = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")


def markers(path, dbu, radius):
    found = []
    with open(path) as stream:
        for match in MARKER.finditer(stream.read()):
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in match.groups()[:4])
            margin = round(radius * dbu)
            found.append((match.group(5), (x0 - margin, y0 - margin, x1 + margin, y1 + margin)))
    if not found:
        raise SystemExit(f"marker_neighbours: no marker read from {path}")
    return found


def near_layers(tech, name):
    """The marker's routing layer and the routing layers above and below it."""
    layer = tech.findLayer(name)
    number = layer.getRoutingLevel()
    names = set()
    for level in (number - 1, number, number + 1):
        other = tech.findRoutingLayer(level) if level > 0 else None
        if other is not None:
            names.add(other.getName())
    return names


def overlaps(box, rect):
    return box[0] <= rect[2] and rect[0] <= box[2] and box[1] <= rect[3] and rect[1] <= box[3]


def main():
    database, report, radius, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    areas = [(near_layers(tech, layer), rect) for layer, rect in markers(report, block.getDbUnitsPerMicron(), radius)]
    names = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        hit = False
        while not hit and paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                box = item.getBox()
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {item.getTechLayer().getName()}
                if any(layers & near and overlaps(area, rect) for near, area in areas):
                    hit = True
                    break
        if hit:
            names.add(net.getName())
    with open(output, "w") as stream:
        stream.write("".join(name + "\n" for name in sorted(names)))
    print(f"marker_neighbours: {len(areas)} markers, {len(names)} routed nets within {radius} um")


if __name__ == "__main__":
    main()
