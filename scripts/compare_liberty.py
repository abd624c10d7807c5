#!/usr/bin/env python3
"""Two Liberty views of one block side by side, arc by arc: compare_liberty.py OLD.lib NEW.lib [CLOCK]

With CLOCK, only the arcs related to that clock pin are compared.

For each timing type it prints the number of arcs, how many moved by more than 10 ps anywhere in their
tables, and the largest change; for the constraint types, the ports that moved; and the worst value of
each type in both views. It is a report for the integration notes, not a pass or fail check: it exits 2
when a view cannot be read, has no arcs, or when the two views do not hold the same arcs."""

import re
import sys

PIN = re.compile(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TIMING = re.compile(r'\s*timing\s*\(\s*\)')
RELATED = re.compile(r'\s*related_pin\s*:\s*"?([^";]+)"?')
TYPE = re.compile(r'\s*timing_type\s*:\s*"?([^";]+)"?')
SENSE = re.compile(r'\s*timing_sense\s*:\s*"?([^";]+)"?')
TABLE = re.compile(r'\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(')
VALUES = re.compile(r'\s*values\s*\(\s*"([^"]*)"\s*\)\s*;')
MOVED_NS = 0.010


def read(path):
    """Every table of every timing group, keyed by pin, related pin, timing type, sense and table. A
    table written over several lines, a table outside a timing group or two tables with one key stop
    the comparison, since either would leave values out."""
    arcs, pin, group, table = {}, None, None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if match := PIN.match(line):
                pin, group, table = match.group(1), None, None
            elif TIMING.match(line):
                group, table = {"related": None, "type": None, "sense": None}, None
            elif group is not None and (match := RELATED.match(line)):
                group["related"] = match.group(1)
            elif group is not None and (match := TYPE.match(line)):
                group["type"] = match.group(1)
            elif group is not None and (match := SENSE.match(line)):
                group["sense"] = match.group(1)
            elif match := TABLE.match(line):
                table = match.group(1)
            elif "values" in line and table:
                match = VALUES.match(line)
                if not match or pin is None or group is None:
                    raise ValueError(f"{path}:{number}: a table that this script cannot read: {line.strip()}")
                key = (pin, group["related"], group["type"], group["sense"], table)
                if key in arcs:
                    raise ValueError(f"{path}:{number}: two tables for {key}")
                arcs[key] = [float(value) for value in match.group(1).split(",")]
                table = None
    if not arcs:
        raise ValueError(f"no timing arc in {path}")
    return arcs


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        old, new = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"compare_liberty.py: {error}", file=sys.stderr)
        return 2
    if len(sys.argv) == 4:
        old = {key: values for key, values in old.items() if key[1] == sys.argv[3]}
        new = {key: values for key, values in new.items() if key[1] == sys.argv[3]}
        if not old or not new:
            print(f"compare_liberty.py: no arc related to {sys.argv[3]}", file=sys.stderr)
            return 2
    if set(old) != set(new):
        print(f"compare_liberty.py: the views hold different arcs: {len(set(old) ^ set(new))} in one only",
              file=sys.stderr)
        return 2
    kinds = {}
    for key in sorted(old):
        if len(old[key]) != len(new[key]):
            print(f"compare_liberty.py: table sizes differ at {key}", file=sys.stderr)
            return 2
        changes = [b - a for a, b in zip(old[key], new[key])]
        change = max(changes, key=abs)
        kinds.setdefault(key[2], []).append((change, key))
    for kind, items in sorted(kinds.items()):
        items.sort(key=lambda item: -abs(item[0]))
        moved = [item for item in items if abs(item[0]) > MOVED_NS]
        change, (pin, related, _, _, table) = items[0]
        worst_old = max((max(old[key]), key[0]) for _, key in items)
        worst_new = max((max(new[key]), key[0]) for _, key in items)
        print(f"{kind:22s} {len(items):4d} arcs, {len(moved):3d} moved over {MOVED_NS * 1000:.0f} ps, "
              f"largest {change:+.3f} ns at {pin} ({related}, {table}); "
              f"worst {worst_old[0]:.3f} ns ({worst_old[1]}) -> {worst_new[0]:.3f} ns ({worst_new[1]})")
        if kind.startswith(("setup", "hold")) and moved:
            print(f"{'':22s} ports moved: {' '.join(sorted({key[0] for _, key in moved}))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
