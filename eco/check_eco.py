# Own checks of the kit update ECO: banned cells, changed-instance share, power grid wires
import collections
import os
import re
import sys

import odb

start_path = os.environ["CHECK_START"]
eco_path = os.environ["CHECK_ECO"]
banned_path = os.environ["CHECK_BANNED"]
max_share = float(os.environ["CHECK_MAX_SHARE"])
grid_nets = os.environ.get("CHECK_GRID_NETS", "VDD VSS").split()
config_path = os.environ["CHECK_CONFIG"]

failures = 0


def verdict(name, passed, measured, target):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name:<16} {measured:<60} {target}")


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no block in {path}")
    return database, chip.getBlock()


# Fillers and decap cells (CORE SPACER) take no part in the share
def logic_instances(block):
    instances = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        x, y = inst.getLocation()
        instances[inst.getName()] = (master.getName(), x, y, inst.getOrient())
    return instances


def grid_shapes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise RuntimeError(f"no net {net_name}")
    shapes = collections.Counter()
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layer = "via " + via.getName()
            else:
                layer = box.getTechLayer().getName()
            shapes[(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType())] += 1
    if not shapes:
        raise RuntimeError(f"net {net_name} has no special wires")
    return shapes


with open(banned_path) as handle:
    banned = set(handle.read().split())
if not banned:
    print(f"FAIL banned_cells      not computed: {banned_path} lists no cell")
    sys.exit(1)

start_db, start_block = read_block(start_path)
start_instances = logic_instances(start_block)
start_grid = {name: grid_shapes(start_block, name) for name in grid_nets}
dbu = start_block.getDbUnitsPerMicron()
odb.dbDatabase.destroy(start_db)

eco_db, eco_block = read_block(eco_path)
eco_instances = logic_instances(eco_block)
if not start_instances or not eco_instances:
    raise RuntimeError("a database without instances")

# Banned cells, fillers and decap included
found = collections.Counter(inst.getMaster().getName() for inst in eco_block.getInsts()
                            if inst.getMaster().getName() in banned)
verdict("banned_cells", not found, f"{sum(found.values())} " + " ".join(f"{name}:{count}" for name, count in
                                                                     sorted(found.items())),
        f"0 of {' '.join(sorted(banned))}")

# Changed instances, each counted once: added, removed, resized (other master), moved (same master)
added = [name for name in eco_instances if name not in start_instances]
removed = [name for name in start_instances if name not in eco_instances]
resized, moved = [], []
for name, (master, x, y, orient) in start_instances.items():
    if name not in eco_instances:
        continue
    new_master, new_x, new_y, new_orient = eco_instances[name]
    if new_master != master:
        resized.append(name)
    elif (new_x, new_y, new_orient) != (x, y, orient):
        moved.append(name)
changed = len(added) + len(removed) + len(resized) + len(moved)
share = changed / len(start_instances)
print(f"instances {len(start_instances)} at the start, {len(eco_instances)} after the ECO (fillers and decap aside)")
for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    print(f"  {kind:<8} {len(names):>6}  {' '.join(names[:3])}")
verdict("changed_share", share <= max_share, f"{100 * share:.2f}% ({changed} of {len(start_instances)})",
        f"at most {100 * max_share:g}%")

# The sign-off goal divides by the start's instance count, written into the configuration by hand,
# so it must equal the count of the database that the ECO started from
with open(config_path) as handle:
    goal = re.search(r'^figure = "changed_instance_share"\n^value = "[^"]*/ *([0-9.]+)"', handle.read(), re.M)
if goal is None:
    verdict("share_divisor", False, f"no changed_instance_share goal with a divisor in {config_path}", "")
else:
    divisor = float(goal.group(1))
    verdict("share_divisor", divisor == len(start_instances), f"{divisor:g} in {config_path}",
            f"{len(start_instances)}, the start's instances")

# Power grid wires of each supply net, shape for shape
for name in grid_nets:
    eco_grid = grid_shapes(eco_block, name)
    lost = start_grid[name] - eco_grid
    gained = eco_grid - start_grid[name]
    example = ""
    if lost or gained:
        layer, x1, y1, x2, y2, _ = next(iter(lost or gained))
        example = (f", first {'lost' if lost else 'new'} {layer} "
                   f"({x1 / dbu:.3f} {y1 / dbu:.3f}) ({x2 / dbu:.3f} {y2 / dbu:.3f})")
    verdict(f"grid_{name}", not lost and not gained,
            f"{sum(lost.values())} shapes lost, {sum(gained.values())} new of {sum(start_grid[name].values())}"
            + example, "unchanged")

if failures:
    print(f"{failures} ECO checks failed")
    sys.exit(1)
print("every ECO check passed")
