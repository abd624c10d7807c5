# Picture and report of the global router's congestion map (flow/congestion.tcl), with the macros
import csv
import os
import struct
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CONGESTION_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

cells = []
with open(os.environ["CONGESTION_CSV"]) as stream:
    for row in csv.DictReader(stream):
        cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
if not cells:
    raise SystemExit("congestion: the map is empty")
# The map's coordinates are printed to four digits, so cells are placed by the order of their corners
xs = sorted({x0 for x0, y0, x1, y1, value in cells})
ys = sorted({y0 for x0, y0, x1, y1, value in cells})
columns, rows = len(xs), len(ys)
column_of = {x: index for index, x in enumerate(xs)}
row_of = {y: index for index, y in enumerate(ys)}
size = (max(x1 for x0, y0, x1, y1, value in cells) - xs[0]) / columns
usage = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1, value in cells:
    usage[row_of[y0]][column_of[x0]] = value


def under_macro(x, y):
    return any(box.xMin() <= x * dbu <= box.xMax() and box.yMin() <= y * dbu <= box.yMax() for box in macros)


# Report: how many routing cells reach each usage, then the fullest
values = sorted(value for x0, y0, x1, y1, value in cells)
report = [f"routing cells of about {size:.1f} um, {columns} x {rows}; usage of the fullest layer in each cell"]
report.append(f"median {values[len(values) // 2]:.1f}%, 99th percentile {values[int(0.99 * (len(values) - 1))]:.1f}%, "
              f"highest {values[-1]:.1f}%")
for limit in (80, 90, 100):
    report.append(f"cells at {limit}% or more: {sum(value >= limit for value in values)}")
report.append("fullest cells (centre x, y in um, usage):")
for x0, y0, x1, y1, value in sorted(cells, key=lambda cell: -cell[4])[:12]:
    report.append(f"  {(x0 + x1) / 2:7.1f} {(y0 + y1) / 2:7.1f} {value:6.1f}%")
with open(os.environ["CONGESTION_REPORT"], "w") as stream:
    stream.write("\n".join(report) + "\n")
print("\n".join(report))

# Picture: blue under 50%, green to 70%, yellow to 90%, orange to 100%, red above; macros grey
scale = 3
palette = [(50, (40, 60, 160)), (70, (60, 160, 90)), (90, (230, 210, 60)), (100, (240, 140, 40)), (1e9, (220, 30, 30))]
pixels = bytearray()
for row in range(rows - 1, -1, -1):
    line = bytearray()
    for column in range(columns):
        if under_macro((column + 0.5) * size, (row + 0.5) * size):
            colour = (150, 150, 150)
        else:
            colour = next(colour for limit, colour in palette if usage[row][column] < limit)
        line += bytes(colour) * scale
    pixels += (b"\x00" + line) * scale


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(os.environ["CONGESTION_PNG"], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
    picture.write(chunk(b"IEND", b""))
