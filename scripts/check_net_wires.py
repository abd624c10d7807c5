"""Whether the routed wire of each net that sign-off's extraction finds open or partial joins all its pins.

Run under openroad -python: check_net_wires.py DB REPORT_JSON [--drop-path N]

Only exact geometry counts: two wire points join when they are the same point on a layer, when one
lies on a straight segment of the other's layer, or through a via; a pin joins the wire points that
lie inside one of its own shapes on that layer. Router patches are left out, so the check is, if
anything, stricter than the layout. --drop-path N removes the Nth path of every net's wire, which a
check of the check uses as its bad input.
"""

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

ITEM = re.compile(r"^\d+ of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$")
PATH, POINT, POINT_EXT, VIA, TECH_VIA, RECT, ITERM, BTERM, RULE, END = 0, 4, 5, 6, 7, 8, 9, 10, 11, 12


def partial_nets(report_file):
    with open(report_file) as stream:
        report = json.load(stream)
    check = report["checks"]["parasitics"]
    names = []
    for item in check["items"]:
        if item["status"] == "pass":
            continue
        match = ITEM.match(item["text"])
        if not match:
            raise SystemExit(f"unread parasitics item: {item['text']}")
        names += [name for name in match.group(1).replace(",", " ").split() if name not in names]
    return check["status"], names


def wire_paths(net):
    """The wire as paths: (layer, [points], via or None)"""
    paths = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == END:
            return paths
        if opcode == PATH:
            paths.append([decoder.getLayer(), [], None])
        elif opcode in (POINT, POINT_EXT):
            x, y = decoder.getPoint()[:2]
            paths[-1][1].append((x, y))
        elif opcode == TECH_VIA:
            paths[-1][2] = decoder.getTechVia()
        elif opcode in (RECT, ITERM, BTERM, RULE):
            continue
        else:
            raise SystemExit(f"{net.getName()}: wire opcode {opcode} is not read by this check")


def joined_pins(net, drop_path):
    parent = {}

    def find(key):
        parent.setdefault(key, key)
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def join(a, b):
        parent[find(a)] = find(b)

    paths = wire_paths(net)
    if drop_path is not None and drop_path < len(paths):
        del paths[drop_path]

    # segments and vias
    segments = []
    points = set()
    for layer, path_points, via in paths:
        name = layer.getName()
        for start, end in zip(path_points, path_points[1:]):
            segments.append((name, start, end))
            join((name, *start), (name, *end))
        for point in path_points:
            points.add((name, *point))
        if via is not None:
            x, y = path_points[-1]
            bottom = (via.getBottomLayer().getName(), x, y)
            top = (via.getTopLayer().getName(), x, y)
            points.update((bottom, top))
            join(bottom, top)

    # T-junctions: a point on another segment of its layer
    for name, (x1, y1), (x2, y2) in segments:
        for layer, x, y in points:
            if layer == name and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) \
                    and (x1 == x2 == x or y1 == y2 == y):
                join((layer, x, y), (name, x1, y1))

    # pins
    pins = []
    for iterm in net.getITerms():
        pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        pins.append(pin)
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.isVia() or box.getTechLayer() is None:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                for layer, x, y in points:
                    if layer == box.getTechLayer().getName() and xs[0] <= x <= xs[1] and ys[0] <= y <= ys[1]:
                        join(("pin", pin), (layer, x, y))
        find(("pin", pin))
    groups = {}
    for pin in pins:
        groups.setdefault(find(("pin", pin)), []).append(pin)
    return len(paths), list(groups.values())


def main():
    args = sys.argv[1:]
    drop_path = None
    if "--drop-path" in args:
        index = args.index("--drop-path")
        drop_path = int(args[index + 1])
        del args[index:index + 2]
    if len(args) != 2:
        raise SystemExit(__doc__)
    database, report_file = args
    status, names = partial_nets(report_file)
    print(f"sign-off parasitics: {status}, {len(names)} nets named: {' '.join(names)}")
    if status == "pass" and not names:
        print("PASS no net to check")
        return 0
    if not names:
        raise SystemExit(f"sign-off's parasitics check is {status} but names no net")

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    failed = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"{name}: not a net of {database}")
        if net.getWire() is None:
            print(f"FAIL {name}: no wire")
            failed += 1
            continue
        path_count, groups = joined_pins(net, drop_path)
        pin_count = sum(len(group) for group in groups)
        if len(groups) == 1:
            print(f"PASS {name}: {path_count} paths join all {pin_count} pins")
        else:
            failed += 1
            print(f"FAIL {name}: {path_count} paths leave {pin_count} pins in {len(groups)} groups")
            for group in groups:
                print("     " + " ".join(sorted(group)))
    print(f"check_net_wires: {len(names) - failed} of {len(names)} nets joined")
    return 1 if failed else 0


# openroad's Python turns sys.exit into a failure
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
