# Layout picture of a placed database: cells coloured by unit, macros grey, pins in black
import os
import re
import struct
import zlib

import odb

database_path = os.environ["PICTURE_DB"]
picture_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()

# A close-up: PICTURE_WINDOW_UM gives the window, PICTURE_MARK a file of cells drawn red and
# PICTURE_NETS a file of nets whose wires are drawn blue
if os.environ.get("PICTURE_WINDOW_UM"):
    x0, y0, x1, y1 = (int(float(value) * block.getDbUnitsPerMicron()) for value in os.environ["PICTURE_WINDOW_UM"].split())
    die = odb.Rect(x0, y0, x1, y1)


def names(variable):
    if not os.environ.get(variable):
        return set()
    with open(os.environ[variable]) as stream:
        return {line.strip() for line in stream if line.strip()}


marked = names("PICTURE_MARK")
drawn_nets = names("PICTURE_NETS")
missing = sorted(name for name in marked if block.findInst(name) is None)
if missing:
    raise SystemExit(f"{len(missing)} cells to mark are not in {database_path}: {' '.join(missing[:5])}")
scale = width / (die.xMax() - die.xMin())
height = int((die.yMax() - die.yMin()) * scale) + 1

unit_colours = {
    "u_hub": (230, 160, 40),
    "u_deskew_a": (120, 180, 60),
    "u_deskew_b": (120, 180, 60),
    "u_loop": (200, 60, 60),
    "u_measure": (150, 90, 200),
    "u_apb": (60, 60, 60),
}
channel_colours = [(70, 130, 200), (90, 190, 200), (60, 90, 170), (110, 160, 230), (40, 150, 150),
                   (80, 110, 210), (50, 120, 180), (100, 200, 220), (70, 70, 190)]
other_colour = (170, 170, 170)
macro_colour = (110, 110, 110)

pixels = bytearray([255] * (width * height * 3))


def fill(box, colour):
    # A box outside a close-up's window draws nothing; one across its edge is cut there
    if box.xMax() < die.xMin() or box.xMin() > die.xMax() or box.yMax() < die.yMin() or box.yMin() > die.yMax():
        return
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    x0, x1 = max(x0, 0), min(x1, width)
    row = bytes(colour) * (x1 - x0)
    for y in range(max(y0, 0), min(y1, height)):
        start = (y * width + x0) * 3
        pixels[start:start + len(row)] = row


def colour_of(name):
    top = name.split("/")[0]
    match = re.match(r"g_ch\\?\[(\d+)\\?\]\.u_ch", top) or re.match(r"u_ch_(\d+)", top)
    if match:
        return channel_colours[int(match.group(1)) % len(channel_colours)]
    return unit_colours.get(top, other_colour)


for instance in block.getInsts():
    master = instance.getMaster()
    if master.isFiller() or not instance.isPlaced():
        continue
    if master.isBlock():
        fill(instance.getBBox(), macro_colour)
    elif instance.getName() in marked:
        fill(instance.getBBox(), (220, 0, 0))
    else:
        fill(instance.getBBox(), colour_of(instance.getName()))

for name in sorted(drawn_nets):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        raise SystemExit(f"net {name} has no wires in {database_path}")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            fill(shape.shape.getBox(), (0, 60, 230))

for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        box = pin.getBBox()
        grown = odb.Rect(box.xMin() - 4000, box.yMin() - 4000, box.xMax() + 4000, box.yMax() + 4000)
        fill(grown, (0, 0, 0))

raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"picture {picture_path}: {width} x {height}")
