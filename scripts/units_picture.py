"""Draws the placed block with each unit's cells in a colour of its own and a legend.

Run as: openroad -python scripts/units_picture.py DATABASE.odb OUT.svg
The SVG is turned into runs/units.png with ImageMagick (make units-picture). Every standard
cell is a filled box in its unit's colour, the unit being the first level of its instance
name; cells at the top level are split into physical cells (taps, fill, decap) and logic.
Macros are outlined grey boxes, counted by unit in the legend. A master that the legend has no colour
for stops the script, so no cell is drawn in a colour the legend does not give.
"""
import collections
import sys

import odb

PALETTE = {
    "u_rx": "#1f77b4",
    "u_frame_store": "#aec7e8",
    "u_parser": "#d62728",
    "u_inserter": "#ff7f0e",
    "u_tx": "#ffdd57",
    "u_table": "#2ca02c",
    "u_lookup": "#98df8a",
    "u_learner": "#9467bd",
    "u_aging": "#e377c2",
    "u_regs": "#17becf",
    "u_ring_node": "#8c564b",
    "u_core_reset_sync": "#ffffff",
    "u_ring_reset_sync": "#c0c0c0",
    "(top) logic": "#bcbd22",
    "(top) taps, fill and decap": "#555555",
}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def unit_of(inst):
    name = inst.getName()
    if "/" in name:
        return name.split("/")[0]
    if inst.getMaster().getName().startswith(PHYSICAL):
        return "(top) taps, fill and decap"
    return "(top) logic"


def main(odb_path, svg_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    scale = 1000.0 / width
    legend_width = 380
    image_width = 1000 + legend_width
    image_height = max(int(height * scale) + 20, 70 + 24 * len(PALETTE))

    def x_of(value):
        return (value - die.xMin()) / dbu * scale

    def y_of(value):
        return (die.yMax() - value) / dbu * scale

    counts = collections.Counter()
    cells = []
    macros = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        bbox = inst.getBBox()
        box = odb.Rect(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        unit = unit_of(inst)
        if inst.getMaster().isBlock():
            macros.append((unit, box))
            continue
        if unit not in PALETTE:
            sys.exit(f"units_picture: no colour for unit {unit} ({inst.getName()})")
        counts[unit] += 1
        cells.append((unit, box))

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{image_width}" '
           f'height="{image_height}" font-family="DejaVu Sans" font-size="15">',
           f'<rect width="{image_width}" height="{image_height}" fill="#000000"/>',
           f'<rect x="0" y="0" width="{width * scale:.1f}" height="{height * scale:.1f}" '
           'fill="#101010" stroke="#808080"/>']
    # Physical cells first, so that logic lies over them.
    cells.sort(key=lambda item: item[0] != "(top) taps, fill and decap")
    for unit, box in cells:
        out.append(f'<rect x="{x_of(box.xMin()):.2f}" y="{y_of(box.yMax()):.2f}" '
                   f'width="{box.dx() / dbu * scale:.2f}" height="{box.dy() / dbu * scale:.2f}" '
                   f'fill="{PALETTE[unit]}"/>')
    for unit, box in macros:
        x = x_of(box.xMin())
        y = y_of(box.yMax())
        w = box.dx() / dbu * scale
        h = box.dy() / dbu * scale
        out.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" '
                   'fill="#303030" stroke="#e0e0e0" stroke-width="2"/>')
    left = 1000 + 20
    out.append(f'<text x="{left}" y="24" fill="#ffffff" font-size="17">unit (placed cells)</text>')
    for row, unit in enumerate(PALETTE):
        y = 40 + 24 * row
        out.append(f'<rect x="{left}" y="{y}" width="18" height="16" fill="{PALETTE[unit]}" '
                   'stroke="#808080"/>')
        out.append(f'<text x="{left + 28}" y="{y + 13}" fill="#ffffff">{unit} ({counts[unit]:,})</text>')
    macro_units = collections.Counter(unit for unit, _ in macros)
    y = 40 + 24 * len(PALETTE)
    out.append(f'<rect x="{left}" y="{y}" width="18" height="16" fill="#303030" stroke="#e0e0e0" '
               'stroke-width="2"/>')
    out.append(f'<text x="{left + 28}" y="{y + 13}" fill="#ffffff">SRAM macros: '
               + ", ".join(f"{unit} {count}" for unit, count in sorted(macro_units.items()))
               + '</text>')
    out.append("</svg>")
    with open(svg_path, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"units_picture: {len(cells)} cells and {len(macros)} macros drawn to {svg_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: units_picture.py DATABASE.odb OUT.svg")
    main(sys.argv[1], sys.argv[2])
