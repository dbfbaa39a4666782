"""Counts the signal and clock nets whose routed wires differ between two databases.

Run as `openroad -python scripts/wire_diff.py BEFORE.odb AFTER.odb --touched LIST`, where LIST
holds the names of the nets that a repair round destroyed and routed again (one a line, as the
round writes them to reports/<stage>_rerouted.txt). A net counts as changed when its wire
encoding (every point, via and junction, in order) differs. Nets that exist in only one database count as added or
removed. The script prints each count and the first changed nets that were not touched, and
exits 1 when any untouched net changed, so that the repair round's bar ("reroutes only the nets
it touched") can be judged. Supply nets (special wiring) are left out.
"""

import argparse
import sys

import odb


def signatures(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    result = {}
    clocks = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        if net.getSigType() == "CLOCK":
            clocks.add(name)
        wire = net.getWire()
        entries = ()
        length = 0
        if wire is not None:
            entries = tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))
            length = wire.getLength()
        result[name] = (hash(entries), length)
    return result, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", required=True, help="nets the round rerouted, one a line")
    parser.add_argument("--show", type=int, default=20, help="untouched changed nets to list")
    args = parser.parse_args()

    with open(args.touched) as stream:
        touched = {line.strip() for line in stream if line.strip()}
    before, _ = signatures(args.before)
    after, clocks = signatures(args.after)
    if not before or not after:
        print("wire_diff: FAIL a database holds no signal net")
        return 1

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    longer = [name for name in changed if before[name][1] != after[name][1]]
    touched_changed = [name for name in changed if name in touched]
    untouched = [name for name in changed if name not in touched]
    untouched_clock = [name for name in untouched if name in clocks]
    print(f"wire_diff: {len(before)} nets before, {len(after)} after, {len(added)} added, "
          f"{len(removed)} removed")
    print(f"wire_diff: {len(changed)} kept nets changed their wires: {len(touched_changed)} of the "
          f"{len(touched)} touched nets, {len(untouched)} untouched ({len(untouched_clock)} clock)")
    untouched_longer = [name for name in untouched if name in set(longer)]
    print(f"wire_diff: {len(untouched_longer)} of the untouched changed nets have another length, "
          f"by {sum(after[n][1] - before[n][1] for n in untouched_longer) / 1000:.1f} um in all")
    for name in untouched[:args.show]:
        print(f"wire_diff: untouched and changed: {name}{' (clock)' if name in clocks else ''}")
    if untouched:
        print("wire_diff: FAIL untouched nets changed their wires")
        return 1
    print("wire_diff: PASS only touched nets changed their wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
