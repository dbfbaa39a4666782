"""Mending round, its list: the pairs of signal nets whose routed shapes overlap on one layer of a
routed database, wires and the layer shapes of their vias alike, written as the names of the nets
concerned, one a line.

The held route has twice laid a short that the router did not report, each time at a pin of a
cell that the round had changed: a via of the routed net landed on the M2 wire of a held net
(R22: u_parser/u_block_sum/_0431_ on u_inserter/net6323; R23: the VIA12/VIA23 stack of
u_parser/_08334_ at the A pin of u_parser/_18838_ on u_parser/w0[159]). Sign-off's lvs and
routing checks found them; this list lets the mending round (flow/eco_mend.tcl) route those nets
again before sign-off sees the database. Supply nets are left out, since their wires are the
grid's.

The held route keeps a held net's wires where a resized cell now stands, and the router does not
check them against its shapes: in R29 the frozen build's closing round sized
u_parser/offset[3]$_SDFFE_PP0P_ from SDFHx1 to SDFHx4, whose M2 shapes then overlapped the
untouched wire of u_parser/u_sum/_0869_ (sign-off's routing and lvs checks). So the shapes of the
standard cells on M2 and above, obstructions and pins alike, count too: a wire over an obstruction, or
over a pin of another net, is a short, and its net is listed.
Usage: openroad -python scripts/find_shorts.py ROUTED.odb OUT.txt"""
import sys
from collections import defaultdict

import odb

BIN = 500  # database units (0.5 um at 1,000 a micron), the side of a bin of the search grid


def layer_boxes(shape, point):
    """The (layer, box) pairs of one shape of a wire: a segment's own box, or each layer box of a
    via, placed at the via's point."""
    item = shape.shape
    if not item.isVia():
        box = item.getBox()
        return [(item.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))]
    via = item.getTechVia()
    if via is None:
        via = item.getVia()
    x, y = point
    boxes = []
    for part in via.getBoxes():
        layer = part.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        boxes.append((layer.getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())))
    return boxes


def main():
    database, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    grid = defaultdict(list)
    names = []
    shapes = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        index = len(names)
        names.append(net.getName())
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                point = (shape.point.getX(), shape.point.getY())
                for layer, box in layer_boxes(shape, point):
                    shapes += 1
                    for gx in range(box[0] // BIN, box[2] // BIN + 1):
                        for gy in range(box[1] // BIN, box[3] // BIN + 1):
                            grid[(layer, gx, gy)].append((index, box))
    if not shapes:
        raise SystemExit(f"find_shorts: no routed signal wire in {database}")
    # Cell shapes: an obstruction belongs to no net, a pin shape to the net on its pin.
    owners = {}
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        # A macro's obstruction covers its own pins, which its nets reach, so macros are left to
        # the router, which checks their shapes.
        if master.isBlock():
            continue
        transform = inst.getTransform()
        items = [(None, box) for box in master.getObstructions()]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            owner = net.getName() if net is not None else None
            for mpin in iterm.getMTerm().getMPins():
                items.extend((owner, box) for box in mpin.getGeometry())
        for owner, box in items:
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING" or layer.getRoutingLevel() < 2:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            placed = (min(low.getX(), high.getX()), min(low.getY(), high.getY()),
                      max(low.getX(), high.getX()), max(low.getY(), high.getY()))
            index = -1 - len(owners)
            owners[index] = (inst.getName(), owner)
            cells += 1
            for gx in range(placed[0] // BIN, placed[2] // BIN + 1):
                for gy in range(placed[1] // BIN, placed[3] // BIN + 1):
                    cell = grid.get((layer.getName(), gx, gy))
                    if cell is not None:
                        cell.append((index, placed))
    pairs = {}
    for (layer, _, _), items in grid.items():
        for i in range(len(items)):
            first, a = items[i]
            for j in range(i + 1, len(items)):
                second, b = items[j]
                if first == second or (first < 0 and second < 0):
                    continue
                # A cell shape against a wire of the net on its own pin is a connection.
                if first < 0 and owners[first][1] == names[second]:
                    continue
                if second < 0 and owners[second][1] == names[first]:
                    continue
                # A short is an overlap of positive area; shapes that only touch are left to the
                # spacing rules.
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    key = (min(first, second), max(first, second))
                    pairs.setdefault(key, (layer, max(a[0], b[0]), max(a[1], b[1])))
    micron = block.getDbUnitsPerMicron()
    nets = set()
    def label(index):
        if index >= 0:
            return names[index]
        inst, owner = owners[index]
        return f"inst:{inst}" + (f" (pin on {owner})" if owner else "")

    for (first, second), (layer, x, y) in sorted(pairs.items()):
        print(f"find_shorts: {label(first)} to {label(second)} on {layer} at {x / micron:.3f} {y / micron:.3f} um")
        nets.update(names[index] for index in (first, second) if index >= 0)
    with open(output, "w") as stream:
        stream.write("".join(name + "\n" for name in sorted(nets)))
    print(f"find_shorts: {shapes} shapes of {len(names)} routed signal nets and {cells} cell shapes,"
          f" {len(pairs)} shorts, {len(nets)} nets")


if __name__ == "__main__":
    main()
