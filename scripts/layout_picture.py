# ---------------------------------------------------------------------------
# layout_picture.py : small PNG of a placed or routed database
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG
import struct
import sys
import zlib

import odb

database_path, png_path = sys.argv[-2], sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()

# Raster
width = 800
scale = width / die.dx()
height = int(die.dy() * scale)
white = (255, 255, 255)
pixels = [[white] * width for _ in range(height)]
density = [[0.0] * width for _ in range(height)]


def paint(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


# Standard cells as density, macros solid, pins in red
pixel_area = (1.0 / scale) ** 2
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        continue
    if master.isFiller():
        continue
    x = min(width - 1, int((box.xMin() - die.xMin()) * scale))
    y = min(height - 1, int((box.yMin() - die.yMin()) * scale))
    density[height - 1 - y][x] += box.getDX() * box.getDY() / pixel_area
for y in range(height):
    for x in range(width):
        if density[y][x] > 0:
            level = min(1.0, density[y][x])
            shade = int(235 - 120 * level)
            pixels[y][x] = (shade, shade + 10, 255)
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        paint(box, (60, 70, 85))
for term in block.getBTerms():
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            box = odb.Rect(shape.xMin() - 6000, shape.yMin() - 6000, shape.xMax() + 6000, shape.yMax() + 6000)
            paint(box, (214, 39, 40))

# Frame
for x in range(width):
    pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
for y in range(height):
    pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("layout_picture: wrote", png_path)
