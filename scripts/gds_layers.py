# Per-layer digests of a GDS, and their comparison with a reference table
import argparse
import hashlib
import os
import re
import shlex
import sys
import traceback
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"ERROR {sys.executable} has no klayout module: {error}")
    sys.exit(2)

# The metal stack. Every datatype of these layers (drawing, fill, pin, text) is a metal layer, and
# every other layer is a base layer: the front end below Metal1 and the cells' marker layers, all of
# which come from the cell layouts, their placement and the Activ and GatPoly fill alone.
METAL_STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

COLUMNS = ("name", "layer", "datatype", "class", "shapes", "digest")


class InputError(Exception):
    pass


def sha256_file(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def kit_layer_table(path):
    if not os.path.isfile(path):
        raise InputError(f"no layer table {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"cannot parse layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise InputError(f"no layers in {path}")
    return names


def metal_layer_numbers(names):
    numbers = {}
    for (layer, _), name in names.items():
        stem = name.split(".")[0]
        if stem in METAL_STACK:
            numbers.setdefault(stem, set()).add(layer)
    for stem in METAL_STACK:
        if len(numbers.get(stem, ())) != 1:
            raise InputError(f"the layer table gives {stem} no single layer number")
    return {stem: numbers[stem].pop() for stem in METAL_STACK}


class LayerTable:
    def __init__(self, path):
        self.path = path
        self.names = kit_layer_table(path)
        self.metal = metal_layer_numbers(self.names)
        self.metal_numbers = set(self.metal.values())

    def name(self, layer, datatype):
        return self.names.get((layer, datatype), f"unlisted.{datatype}")

    def stem(self, layer):
        stems = sorted({name.split(".")[0] for (number, _), name in self.names.items() if number == layer})
        return stems[0] if stems else "unlisted"

    def layer_class(self, layer):
        return "metal" if layer in self.metal_numbers else "base"


def shape_string(shape):
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"polygon {shape.polygon}"
    raise InputError(f"unexpected shape {shape}")


def placement_strings(instance):
    if instance.is_complex():
        transforms = instance.cell_inst.each_cplx_trans() if instance.is_regular_array() \
            else [instance.cplx_trans]
        return [f"complex {trans.angle!r} {trans.mag!r} {int(trans.is_mirror())} {trans.disp.x} {trans.disp.y}"
                for trans in transforms]
    transforms = instance.cell_inst.each_trans() if instance.is_regular_array() else [instance.trans]
    return [f"{trans.rot} {trans.disp.x} {trans.disp.y}" for trans in transforms]


def node_digest(shapes, placed):
    digest = hashlib.sha256()
    digest.update(f"shapes {len(shapes)}\n".encode())
    digest.update("\n".join(shapes).encode())
    digest.update(f"\ninstances {len(placed)}\n".encode())
    digest.update("\n".join(placed).encode())
    return digest.hexdigest()


def read_gds(path):
    if not os.path.isfile(path):
        raise InputError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def digest_layout(layout, top, table):
    # Placements by child cell, shared by every layer
    placements = {}
    for cell in layout.each_cell():
        children = {}
        for instance in cell.each_inst():
            children.setdefault(instance.cell_index, []).extend(placement_strings(instance))
        placements[cell.cell_index()] = children
    bottom_up = list(layout.each_cell_bottom_up())

    rows = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        digests = {}
        counts = {}
        for cell_index in bottom_up:
            shapes = sorted(shape_string(shape) for shape in layout.cell(cell_index).shapes(layer_index).each())
            count = len(shapes)
            placed = []
            for child, transforms in placements[cell_index].items():
                child_digest = digests.get(child)
                if child_digest is None:
                    continue
                count += counts[child] * len(transforms)
                placed.extend(f"{child_digest} {trans}" for trans in transforms)
            if count == 0:
                continue
            placed.sort()
            digests[cell_index] = node_digest(shapes, placed)
            counts[cell_index] = count
        if top.cell_index() not in digests:
            continue
        rows.append({"name": table.name(info.layer, info.datatype), "layer": info.layer,
                     "datatype": info.datatype, "class": table.layer_class(info.layer),
                     "shapes": counts[top.cell_index()], "digest": digests[top.cell_index()]})
    rows.sort(key=lambda row: (row["layer"], row["datatype"]))
    return rows


def digest_file(path, table):
    layout, top = read_gds(path)
    return digest_layout(layout, top, table)


def write_table(path, rows, gds_path, table):
    command = shlex.join([os.path.relpath(sys.argv[0])] + sys.argv[1:])
    metal = ", ".join(f"{stem} {number}" for stem, number in table.metal.items())
    base = ", ".join(f"{table.stem(row['layer'])} {row['layer']}/{row['datatype']}" for row in rows
                     if row["class"] == "base")
    lines = [
        f"# Generated by '{command}' from {gds_path} (sha256 {sha256_file(gds_path)}), do not edit",
        f"# Layer names from {table.path} (sha256 {sha256_file(table.path)}), KLayout {db.__version__}",
        f"# metal: every datatype of {metal}",
        f"# base: every other layer, here {base}",
        "# Base layers come from the cell layouts, the placement and the Activ and GatPoly fill, so a",
        "# metal-only change must leave them exactly as they were. Filler cells count like every other cell.",
        "# digest: sha256 Merkle hash per cell and layer over the sorted shapes (as normalized polygons",
        "# and texts) and the sorted (child digest, transformation) pairs, arrays expanded; the top",
        "# cell's hash is the layer's. shapes: flat count.",
        "\t".join(COLUMNS),
    ]
    lines += ["\t".join(str(row[column]) for column in COLUMNS) for row in rows]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_table(path, table):
    if not os.path.isfile(path):
        raise InputError(f"no reference {path}")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]
    if not body or body[0][1] != "\t".join(COLUMNS):
        raise InputError(f"{path} has no header line {' '.join(COLUMNS)}")
    rows = {}
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(re.fullmatch(r"\d+", field) for field in fields[1:3] + [fields[4]]) \
                or not re.fullmatch(r"[0-9a-f]{64}", fields[5]) or fields[3] not in ("base", "metal"):
            raise InputError(f"{path}:{number}: cannot parse {line!r}")
        row = dict(zip(COLUMNS, fields))
        key = (int(row["layer"]), int(row["datatype"]))
        if key in rows:
            raise InputError(f"{path}:{number}: layer {key[0]}/{key[1]} twice")
        if row["class"] != table.layer_class(key[0]):
            raise InputError(f"{path}:{number}: layer {key[0]}/{key[1]} is {table.layer_class(key[0])} "
                             f"in {table.path}, {row['class']} in the reference")
        row["shapes"] = int(row["shapes"])
        rows[key] = row
    if not rows:
        raise InputError(f"{path} lists no layer")
    return rows


def compare(reference_path, gds_path, chosen, table):
    reference = read_table(reference_path, table)
    current = {(row["layer"], row["datatype"]): row for row in digest_file(gds_path, table)}

    tally = {}
    for key in sorted(set(reference) | set(current)):
        before, after = reference.get(key), current.get(key)
        row = before or after
        if before is None:
            status, shapes = "extra", f"{after['shapes']} shapes"
        elif after is None:
            status, shapes = "missing", f"{before['shapes']} shapes"
        elif before["digest"] == after["digest"]:
            status, shapes = "equal", f"{after['shapes']} shapes"
        else:
            status, shapes = "differs", f"{before['shapes']} -> {after['shapes']} shapes"
        checked = chosen == "all" or row["class"] == chosen
        tally.setdefault(row["class"], {}).setdefault(status, 0)
        tally[row["class"]][status] += 1
        note = "" if checked else "  (not compared)"
        print(f"{status:<8} {row['name']:<22} {key[0]:>3}/{key[1]:<3} {row['class']:<5} {shapes}{note}")

    failures = 0
    for layer_class in ("base", "metal"):
        counts = tally.get(layer_class, {})
        summary = ", ".join(f"{counts.get(status, 0)} {status}" for status in ("equal", "differs", "missing", "extra"))
        if chosen not in ("all", layer_class):
            print(f"SKIP {layer_class} layers: {summary}")
            continue
        bad = sum(counts.get(status, 0) for status in ("differs", "missing", "extra"))
        failures += bad
        print(f"{'FAIL' if bad else 'PASS'} {layer_class} layers: {summary}")
    print(f"{'FAIL' if failures else 'PASS'} {gds_path} against {reference_path} on {chosen} layers")
    return 1 if failures else 0


# Bad copies for the check's own test
def plant(kind, gds_path, out_path):
    layout, top = read_gds(gds_path)
    if kind == "moved":
        site = round(0.48 / layout.dbu)
        logic = {cell.cell_index() for cell in layout.each_cell()
                 if cell.name.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)_", cell.name)}
        candidates = [instance for instance in top.each_inst()
                      if instance.cell_index in logic and not instance.is_regular_array()]
        if not candidates:
            raise InputError(f"no standard cell instance in {gds_path}")
        instance = min(candidates, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
        before = instance.trans
        instance.transform(db.Trans(site, 0))
        print(f"moved {instance.cell.name} from {before} to {instance.trans} ({site} dbu)")
    else:
        layer_index = layout.find_layer(10, 0)
        shapes = [] if layer_index is None else list(top.shapes(layer_index).each())
        if not shapes:
            raise InputError(f"no Metal2 shape in the top cell of {gds_path}")
        shape = min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, shape.bbox().top,
                                               shape.bbox().right))
        print(f"removed Metal2 shape {shape.bbox()} from {top.name}")
        top.shapes(layer_index).erase(shape)
    layout.write(out_path)


def main():
    parser = argparse.ArgumentParser(description="Per-layer GDS digests and their comparison")
    parser.add_argument("--layer-table", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    commands = parser.add_subparsers(dest="command", required=True)
    digest_command = commands.add_parser("digest")
    digest_command.add_argument("gds")
    digest_command.add_argument("-o", "--output", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("reference")
    compare_command.add_argument("gds")
    compare_command.add_argument("--layers", choices=("all", "base"), required=True)
    plant_command = commands.add_parser("plant")
    plant_command.add_argument("kind", choices=("moved", "metal2"))
    plant_command.add_argument("gds")
    plant_command.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        table = LayerTable(arguments.layer_table)
        if arguments.command == "digest":
            rows = digest_file(arguments.gds, table)
            write_table(arguments.output, rows, arguments.gds, table)
            for row in rows:
                print(f"{row['name']:<22} {row['layer']:>3}/{row['datatype']:<3} {row['class']:<5} {row['shapes']}")
            print(f"wrote {arguments.output}, {len(rows)} layers")
            return 0
        if arguments.command == "compare":
            return compare(arguments.reference, arguments.gds, arguments.layers, table)
        plant(arguments.kind, arguments.gds, arguments.output)
        return 0
    except (InputError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    # Anything else that breaks is also no verdict, and must never pass for one
    except Exception:
        traceback.print_exc()
        print("ERROR gds_layers.py stopped on an exception")
        return 2


if __name__ == "__main__":
    sys.exit(main())
