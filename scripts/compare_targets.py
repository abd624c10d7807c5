#!/usr/bin/env python3
"""Clock items of two check_targets logs side by side: compare_targets.py REFERENCE LOG TOLERANCE_NS"""

import re
import sys

# Items whose figures the routed trunks can move
KINDS = ("clock_insertion", "clock_skew", "clock_cross_branch", "clock_launch_capture", "sram_clock_lead")
LINE = re.compile(r"^(PASS|FAIL) +(\w+)(?: ([^\s\d][^\s]*))? +(?:(-?\d+\.\d+) to )?(-?\d+\.\d+) ns( late| early)?")


def read(path):
    items = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith(("PASS", "FAIL")) or line.split()[1] not in KINDS:
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            status, kind, qualifier, low, value, side = match.groups()
            name = f"{kind} {qualifier or ''}".strip()
            items[name] = (status, float(value) * (-1 if side == " early" else 1))
            # A range (the SRAM leads) is compared at both ends
            if low is not None:
                items[name + " lowest"] = (status, float(low))
    if not items:
        raise ValueError(f"no clock item in {path}")
    return items


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        reference, new, tolerance = read(sys.argv[1]), read(sys.argv[2]), float(sys.argv[3])
    except (OSError, ValueError) as error:
        print(f"compare_targets.py: {error}", file=sys.stderr)
        return 2
    failed = 0
    for name in sorted(set(reference) | set(new)):
        if name not in reference or name not in new:
            print(f"FAIL {name:40s} only in {'the reference' if name in reference else 'the new log'}")
            failed += 1
            continue
        (old_status, old), (status, figure) = reference[name], new[name]
        change = figure - old
        passed = status == "PASS" and abs(change) <= tolerance
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name:40s} {old:7.3f} -> {figure:7.3f} ns ({change:+.3f}), target {status}")
    print(f"compare_targets: {len(new)} items, {failed} failed (change within {tolerance:.3f} ns and target met)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
