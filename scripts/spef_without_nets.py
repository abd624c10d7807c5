#!/usr/bin/env python3
"""Copy of a SPEF without the given nets' D_NET sections: spef_without_nets.py IN OUT NET..."""

import sys


def main():
    if len(sys.argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, target, names = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    # SPEF escapes the hierarchy divider and brackets of flat names
    escaped = {name.replace("[", "\\[").replace("]", "\\]") for name in names}
    wanted = names | escaped
    mapped = {}
    dropped = set()
    section = None
    skipping = False
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = mapped.get(key, key)
                skipping = name in wanted
                if skipping:
                    dropped.add(name.replace("\\[", "[").replace("\\]", "]"))
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                mapped[key] = name
            if not skipping:
                output.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = names - dropped
    if missing:
        print(f"spef_without_nets.py: not in {source}: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1
    print(f"{len(dropped)} nets left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
