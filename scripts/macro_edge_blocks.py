"""Held route, macro edges: blocks the first M2 track along the top and bottom edges of every macro
in a held routing database, so that the detailed router lays no M2-to-M3 via there.

A via on that track takes its M3 enclosure to 13 nm from the macro's M3 obstruction, under the 18
nm M3 spacing. Among held wires the router cannot move the wires beside such a via, and its repair
rounds leave the marker: every marker left after the held attempts of R22's ECO round (and R21's
net20186) sat on M3 at the top edge of the frame store SRAM g_buffer[1], at y = 48.960 to 48.973 um
above M2 wires on the track at 48.978 to 48.996 um. The blockages are written into the held
database only; the routed wires are copied from it into the round's database, and the blockages
stay behind. Usage: openroad -python scripts/macro_edge_blocks.py HELD.odb DEPTH_UM"""
import sys

import odb


def main():
    path, depth = sys.argv[1], float(sys.argv[2])
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer("M2")
    if layer is None:
        raise SystemExit("macro_edge_blocks: the technology has no layer M2")
    margin = round(depth * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise SystemExit(f"macro_edge_blocks: no macro in {path}")
    for inst in macros:
        box = inst.getBBox()
        # The blockage reaches one track beyond each corner too, where the via's enclosure would
        # meet the obstruction's corner.
        for bottom, top in ((box.yMax(), box.yMax() + margin), (box.yMin() - margin, box.yMin())):
            odb.dbObstruction_create(block, layer, box.xMin() - margin, bottom, box.xMax() + margin, top)
    odb.write_db(db, path)
    print(f"macro_edge_blocks: {2 * len(macros)} M2 blockages {depth} um deep along the edges of {len(macros)} macros")


if __name__ == "__main__":
    main()
