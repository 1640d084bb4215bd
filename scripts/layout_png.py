# ----------------------------------------------------------------
# layout_png.py  Small PNG of a placed or routed database
# ----------------------------------------------------------------
# Usage: openroad -python -exit scripts/layout_png.py DATABASE.odb IMAGE.png
# LAYOUT_START may name the database that an ECO started from: every cell
# that is new, resized or moved against it, filler aside, is then drawn as
# a green square.

import os
import struct
import sys
import zlib

import numpy
import odb

database_path, image_path = sys.argv[-2], sys.argv[-1]
width = 600

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block  = database.getChip().getBlock()
die    = block.getDieArea()
scale  = width / die.dx()
height = int(die.dy() * scale)

cells  = numpy.zeros((height, width))
macros = numpy.zeros((height, width), dtype=bool)
pins   = numpy.zeros((height, width), dtype=bool)


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, width))


# Placement density of standard cells, macros solid
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller():
        continue
    box = inst.getBBox()
    if master.isBlock():
        macros[pixels(box)] = True
    else:
        rows, columns = pixels(box)
        area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale
        cells[rows, columns] += area / max(1, (rows.stop - rows.start) * (columns.stop - columns.start))

for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            rows, columns = pixels(shape)
            pins[max(rows.start - 2, 0):rows.stop + 2, max(columns.start - 2, 0):columns.stop + 2] = True

marked = numpy.zeros((height, width), dtype=bool)
start_path = os.environ.get("LAYOUT_START", "")
if start_path:
    start = odb.dbDatabase.create()
    odb.read_db(start, start_path)
    before = {}
    for inst in start.getChip().getBlock().getInsts():
        if not inst.getMaster().isFiller():
            before[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()))
    changed = 0
    for inst in block.getInsts():
        if inst.getMaster().isFiller():
            continue
        if before.get(inst.getName()) == (inst.getMaster().getName(), tuple(inst.getLocation())):
            continue
        changed += 1
        rows, columns = pixels(inst.getBBox())
        marked[max(rows.start - 2, 0):rows.stop + 2, max(columns.start - 2, 0):columns.stop + 2] = True
    print(f"layout_png: {changed} cells new, resized or moved against {start_path}")

# Averaged over 5 x 5 pixels, about 25 um
padded  = numpy.pad(cells, 2, mode="edge")
smooth  = sum(padded[i:i + height, j:j + width] for i in range(5) for j in range(5)) / 25.0
density = numpy.clip(smooth / 0.8, 0.0, 1.0)
image   = numpy.full((height, width, 3), 255.0)
for channel, value in enumerate((40, 80, 190)):
    image[:, :, channel] = 255.0 - density * (255.0 - value)
image[macros] = (200, 160, 40)
image[pins]   = (200, 30, 30)
image[marked] = (20, 190, 60)
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

# PNG writer
raw = b"".join(b"\x00" + row.astype(numpy.uint8).tobytes() for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


with open(image_path, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
