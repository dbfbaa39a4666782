"""Late-kit ECO, first round: the routed nets to route again beside new cells that stand under
crowded M2, written one name a line.

The held route lays the round's nets among the wires of every other net, which it cannot move. A
new cell whose box lies under held M2 wires has its pins reachable only through the few M2 tracks
that are left, and the router then ends in markers against the held wires that no number of its
rounds clears. On R29's frozen build the first round's replacements of three OA33x2 cells in
u_parser, in the channel between the frame store and the table SRAMs, stood under M2 that held
wires covered to 0.235 of the area against 0.06 in the open core; 73 of the 81 markers after 10
router rounds were between a routed net and a held one, and the attempts that reopened only the
nets in markers ended with 91, 101 and 167.

Each new cell's box, grown by MARGIN um, counts as crowded where the M2 wires of signal nets
cover at least FRACTION of it. Every signal net with a wire or via shape on M1, M2 or M3 in a
crowded box is listed, so that the round routes it again with the cell's own nets. Clock nets are
left out, since their wires set the tree's delays, and so are the supply nets.
Usage: openroad -python scripts/crowded_nets.py ROUTED.odb CELLS.txt FRACTION MARGIN OUT.txt
CELLS.txt holds one new cell a line: its name and box (x0 y0 x1 y1) in database units."""
import sys
from collections import defaultdict

import odb

BIN = 500  # database units, the side of a bin of the search grid
LAYERS = ("M1", "M2", "M3")


def shape_boxes(shape, point):
    """The (layer, box) pairs of one shape of a wire on LAYERS: a segment's box, or each layer
    box of a via at the via's point."""
    item = shape.shape
    if not item.isVia():
        name = item.getTechLayer().getName()
        return [(name, (item.xMin(), item.yMin(), item.xMax(), item.yMax()))] if name in LAYERS else []
    via = item.getTechVia()
    if via is None:
        via = item.getVia()
    x, y = point
    boxes = []
    for part in via.getBoxes():
        layer = part.getTechLayer()
        if layer is None or layer.getType() != "ROUTING" or layer.getName() not in LAYERS:
            continue
        boxes.append((layer.getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())))
    return boxes


def is_clock(net):
    return net.getSigType() == "CLOCK" or any(
        term.getMTerm().getSigType() == "CLOCK" for term in net.getITerms())


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    database, cells_file, fraction, margin, output = sys.argv[1:]
    fraction = float(fraction)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    grow = int(round(float(margin) * block.getDbUnitsPerMicron()))

    cells = []
    with open(cells_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise SystemExit(f"crowded_nets: cannot read the line '{line.strip()}' of {cells_file}")
            x0, y0, x1, y1 = (int(word) for word in words[1:])
            cells.append((words[0], (x0 - grow, y0 - grow, x1 + grow, y1 + grow)))

    grid = defaultdict(list)
    names = []
    clocks = set()
    shapes = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        index = len(names)
        names.append(net.getName())
        if is_clock(net):
            clocks.add(index)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                point = (shape.point.getX(), shape.point.getY())
                for layer, box in shape_boxes(shape, point):
                    shapes += 1
                    for gx in range(box[0] // BIN, box[2] // BIN + 1):
                        for gy in range(box[1] // BIN, box[3] // BIN + 1):
                            grid[(gx, gy)].append((index, layer, box))
    if not shapes:
        raise SystemExit(f"crowded_nets: no routed signal wire in {database}")

    listed = set()
    crowded = 0
    for cell, area in cells:
        found = {}
        for gx in range(area[0] // BIN, area[2] // BIN + 1):
            for gy in range(area[1] // BIN, area[3] // BIN + 1):
                for index, layer, box in grid[(gx, gy)]:
                    if overlap(box, area) > 0 or (box[0] <= area[2] and area[0] <= box[2]
                                                  and box[1] <= area[3] and area[1] <= box[3]):
                        found[(index, layer, box)] = 1
        # A shape that spans bins is found once; the M2 cover is the sum of its overlaps.
        cover = sum(overlap(box, area) for index, layer, box in found if layer == "M2")
        size = (area[2] - area[0]) * (area[3] - area[1])
        if size <= 0 or cover < fraction * size:
            continue
        crowded += 1
        listed.update(index for index, layer, box in found if index not in clocks)

    with open(output, "w") as stream:
        for name in sorted(names[index] for index in listed):
            stream.write(name + "\n")
    print(f"crowded_nets: {crowded} of {len(cells)} new cells under M2 covered to {fraction} or more"
          f" within {margin} um, {len(listed)} nets to route again")


main()
