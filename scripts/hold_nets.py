"""Held route, first step: every routed signal net of a round's edited database is made special,
its wire laid again as special boxes and vias, so that the detailed router keeps it as an obstacle
and routes only the nets without wires (the ones the round touched). Usage:
openroad -python scripts/hold_nets.py EDITED.odb HELD.odb ROUTE_NETS.txt"""
import sys

import odb

SHAPE_TYPE = "STRIPE"


def rect_patches(wire):
    """The wire's RECT entries as (layer, rectangle), since the path iterator skips them and the
    decoder's getRect has no Python form; the four offsets are the RECT entry and its three
    operands."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = 0
    patches = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return patches
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = bottom if layer == top else top
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            patches.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))


def expected_shapes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    started = False
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return count
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            started = False
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            count += started
            started = True
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA, odb.dbWireDecoder.RECT):
            count += 1


def add_box(swire, layer, x0, y0, x1, y1):
    """The router takes a special box's narrow side for its width and stops (DRT-0102) on a box
    odd in both directions, so such a box is laid as two overlapping boxes one unit narrower."""
    if (x1 - x0) % 2 and (y1 - y0) % 2:
        odb.dbSBox_create(swire, layer, x0, y0, x1 - 1, y1, SHAPE_TYPE)
        odb.dbSBox_create(swire, layer, x0 + 1, y0, x1, y1, SHAPE_TYPE)
        return 2
    odb.dbSBox_create(swire, layer, x0, y0, x1, y1, SHAPE_TYPE)
    return 1


def hold(net):
    wire = net.getWire()
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                shapes.append(("via", via, (x, y)))
            else:
                box = item.getBox()
                shapes.append(("box", item.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    shapes += [("box", layer, rect) for layer, rect in rect_patches(wire)]
    if len(shapes) != expected_shapes(wire):
        raise RuntimeError(f"{net.getName()}: {len(shapes)} shapes read, {expected_shapes(wire)} expected")
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    split = 0
    for kind, target, place in shapes:
        if kind == "via":
            odb.dbSBox_create(swire, target, place[0], place[1], SHAPE_TYPE)
        else:
            split += add_box(swire, target, *place) - 1
    odb.dbWire_destroy(wire)
    # The router reads the guides of every net and stops (DRT-0218) on those of a special net.
    net.clearGuides()
    net.clearTracks()
    return len(shapes), split


def main():
    source, target, listing = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    # HELD NETS
    held = shapes = split = 0
    to_route = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                to_route.append(net.getName())
            continue
        count, halves = hold(net)
        held += 1
        shapes += count
        split += halves
    print(f"hold: {held} nets held with {shapes} shapes ({split} boxes laid as two)")
    print(f"hold: {len(to_route)} nets to route")

    # PIN ACCESS
    # With the stored access points the router wrote its result back to pins of the special nets
    # through access points it had just replaced, and crashed in dbITerm::setAccessPoint. Without
    # them it finds every access point again, as from a DEF.
    indices = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        indices[master.getName()] = max(indices.get(master.getName(), -1), inst.getPinAccessIdx())
    for name, last in indices.items():
        master = db.findMaster(name)
        for index in range(last + 1):
            master.clearPinAccess(index)
    cleared = sum(last >= 0 for last in indices.values())
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for point in bpin.getAccessPoints():
                odb.dbAccessPoint_destroy(point)
    print(f"hold: stored access points cleared on {cleared} masters")

    # OUTPUT
    with open(listing, "w") as stream:
        stream.write("\n".join(sorted(to_route)) + "\n")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
