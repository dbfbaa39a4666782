#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the named nets.

An ECO's edits change the pins of some nets, and the extracted parasitics of such a net no longer
fit it. The round reads the input's extraction without them, so that those nets are estimated
from their placement like every net that the repair changes.

usage: spef_drop.py IN.spef OUT.spef NETS.txt   (one net name a line, as the database names it)
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, target, listing = argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = 0
    kept = 0
    skipping = False
    section = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                token = line.split()[1]
                name = plain(names.get(token, token))
                skipping = name in wanted
                if skipping:
                    dropped += 1
                    continue
                kept += 1
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].strip()
            elif line.startswith("*PORTS"):
                section = "ports"
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if section != "nets" or kept == 0:
        sys.exit(f"spef_drop: no *D_NET section read from {source}")
    missing = len(wanted) - dropped
    print(f"spef_drop: {dropped} nets dropped, {kept} kept, {missing} named nets not in {source}")


if __name__ == "__main__":
    main(sys.argv)
