"""Draws the clk tree of the register-centre trial over the floorplan.

Run as: openroad -python scripts/tree_picture.py DATABASE.odb OUT.svg
The SVG is turned into a PNG with ImageMagick (make tree-picture). The database is one that the
trial's tree stage wrote (flow/trials/clock_tree). Each level of the distribution, from the trunk
to the taps, is a marker of its own colour, with a straight line from each buffer to each buffer
or head that it drives; the lines join pins and are not the routed wires. Heads (gates and group
buffers) are small dots, and SRAMs outlined grey boxes. A database without the trial's trunk
stops the script.
"""
import re
import sys

import odb

LEVELS = [
    ("trunk", re.compile(r"clock_trunk_\d+$"), "#ffffff"),
    ("root", re.compile(r"clock_root$"), "#ff4040"),
    ("halves", re.compile(r"clock_half_\d+$"), "#ff9f1c"),
    ("quadrants", re.compile(r"clock_quadrant_\d_\d$"), "#ffe66d"),
    ("columns", re.compile(r"clock_quadrant_\d_\d_column_\d$"), "#4ecdc4"),
    ("taps", re.compile(r"clock_tap_\d+$"), "#3a86ff"),
]
HEAD = "#b8b8b8"


def level_of(name):
    for index, (_, pattern, _) in enumerate(LEVELS):
        if pattern.match(name):
            return index
    return None


def main(odb_path, svg_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    scale = 1000.0 / width
    legend_width = 300
    image_width = 1000 + legend_width
    image_height = int(height * scale) + 20

    def x_of(value):
        return (value - die.xMin()) / dbu * scale

    def y_of(value):
        return (die.yMax() - value) / dbu * scale

    def centre(inst):
        box = inst.getBBox()
        return x_of((box.xMin() + box.xMax()) / 2), y_of((box.yMin() + box.yMax()) / 2)

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{image_width}" '
           f'height="{image_height}" font-family="DejaVu Sans" font-size="15">',
           f'<rect width="{image_width}" height="{image_height}" fill="#000000"/>',
           f'<rect x="0" y="0" width="{width * scale:.1f}" height="{height * scale:.1f}" '
           'fill="#101010" stroke="#808080"/>']
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            out.append(f'<rect x="{x_of(box.xMin()):.1f}" y="{y_of(box.yMax()):.1f}" '
                       f'width="{box.getDX() / dbu * scale:.1f}" height="{box.getDY() / dbu * scale:.1f}" '
                       'fill="#303030" stroke="#e0e0e0" stroke-width="2"/>')

    counts = [0] * len(LEVELS)
    heads = 0
    lines = []
    markers = []
    for inst in block.getInsts():
        level = level_of(inst.getName())
        if level is None:
            continue
        counts[level] += 1
        x0, y0 = centre(inst)
        markers.append((level, x0, y0))
        net = inst.findITerm("Y").getNet()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            x1, y1 = centre(load)
            lines.append((level, x0, y0, x1, y1))
            if level == len(LEVELS) - 1:
                heads += 1
                out.append(f'<circle cx="{x1:.1f}" cy="{y1:.1f}" r="2" fill="{HEAD}"/>')
    if not counts[0]:
        sys.exit("tree_picture: no clock_trunk buffer in the database")
    for level, x0, y0, x1, y1 in lines:
        colour = LEVELS[level][2]
        stroke = 1.0 if level == len(LEVELS) - 1 else 2.5
        out.append(f'<line x1="{x0:.1f}" y1="{y0:.1f}" x2="{x1:.1f}" y2="{y1:.1f}" '
                   f'stroke="{colour}" stroke-width="{stroke}" stroke-opacity="0.8"/>')
    for level, x, y in sorted(markers):
        out.append(f'<rect x="{x - 5:.1f}" y="{y - 5:.1f}" width="10" height="10" '
                   f'fill="{LEVELS[level][2]}" stroke="#000000"/>')

    left = 1000 + 20
    out.append(f'<text x="{left}" y="24" fill="#ffffff" font-size="17">clk tree (buffers)</text>')
    for row, (name, _, colour) in enumerate(LEVELS):
        y = 40 + 24 * row
        out.append(f'<rect x="{left}" y="{y}" width="18" height="16" fill="{colour}"/>')
        out.append(f'<text x="{left + 28}" y="{y + 13}" fill="#ffffff">{name} ({counts[row]})</text>')
    y = 40 + 24 * len(LEVELS)
    out.append(f'<circle cx="{left + 9}" cy="{y + 8}" r="4" fill="{HEAD}"/>')
    out.append(f'<text x="{left + 28}" y="{y + 13}" fill="#ffffff">heads and pads ({heads})</text>')
    out.append(f'<text x="{left}" y="{y + 40}" fill="#ffffff">lines join pins,</text>')
    out.append(f'<text x="{left}" y="{y + 60}" fill="#ffffff">not routed wires</text>')
    out.append("</svg>")
    with open(svg_path, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"tree_picture: {sum(counts)} tree buffers and {heads} tap loads drawn to {svg_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: tree_picture.py DATABASE.odb OUT.svg")
    main(sys.argv[1], sys.argv[2])
