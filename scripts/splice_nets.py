"""Held route, last step: the wires that the router laid on the held database are copied into
the round's edited database, net by net, so that every other wire stays as it was. Usage:
openroad -python scripts/splice_nets.py EDITED.odb HELD_ROUTED.odb ROUTE_NETS.txt OUT.odb"""
import sys

import odb

Decoder = odb.dbWireDecoder
PATH_STARTS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def encoding(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def find_rule(block, rule):
    if rule is None:
        return None
    found = block.findNonDefaultRule(rule.getName())
    if found is None:
        raise RuntimeError(f"rule {rule.getName()} not found")
    return found


def copy_wire(source, net):
    """Lays the source wire again on a net of another database, entry by entry. Junctions are
    numbered by entry index, so each point and via is mapped to its new index."""
    block = net.getBlock()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = Decoder()
    decoder.begin(source)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in PATH_STARTS:
            if decoder.getColor() is not None:
                raise RuntimeError(f"{net.getName()}: coloured paths are not copied")
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            rule = None
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                rule = find_rule(block, decoder.getRule())
            arguments = [] if rule is None else [rule]
            if opcode == Decoder.PATH:
                encoder.newPath(layer, wire_type, *arguments)
            elif opcode == Decoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], wire_type, *arguments)
            elif opcode == Decoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, wire_type, *arguments)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, wire_type, *arguments)
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(decoder.getTechVia())
        elif opcode == Decoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                raise RuntimeError(f"{net.getName()}: via {decoder.getVia().getName()} not found")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            # The decoder's getRect has no Python form: the RECT entry holds the first offset and
            # its three operands the others.
            index = decoder.getJunctionId()
            encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode == Decoder.ITERM:
            encoder.addITerm(block.findITerm(decoder.getITerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == Decoder.RULE:
            raise RuntimeError(f"{net.getName()}: rule outside a path start")
    encoder.end()
    return wire


def main():
    edited, routed, listing, output = sys.argv[1:5]
    with open(listing) as stream:
        names = [line.strip() for line in stream if line.strip()]
    _, target = load(edited)
    _, source = load(routed)

    # SPLICE
    exact = 0
    for name in names:
        net = target.findNet(name)
        routed_net = source.findNet(name)
        if net is None or routed_net is None or routed_net.getWire() is None:
            raise RuntimeError(f"{name}: no routed wire to copy")
        if net.getWire() is not None:
            raise RuntimeError(f"{name}: already has a wire")
        wire = copy_wire(routed_net.getWire(), net)
        exact += encoding(wire) == encoding(routed_net.getWire())
    print(f"splice: {len(names)} nets copied, {exact} with the same encoding as routed")

    # LENGTH
    length = sum(target.findNet(name).getWire().getLength() for name in names)
    print(f"splice: {length / 1000:.1f} um of wire on the copied nets")
    odb.write_db(target.getDb(), output)


if __name__ == "__main__":
    main()
