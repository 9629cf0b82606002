"""Draw a placed or routed database as a small PNG.

Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [PIXELS_PER_UM]
Standard cells are coloured by the unit that owns them, SRAMs are dark blue,
taps and fill are left out, and the notch is hatched.
"""

import struct
import sys
import zlib

import numpy
import odb

UNIT_COLOURS = [
    ("u_group_table", (214, 96, 77)),
    ("u_age_matrix", (244, 165, 130)),
    ("u_miss_queue", (253, 219, 199)),
    ("u_pending_buffer", (146, 197, 222)),
    ("u_drain", (67, 147, 195)),
    ("u_lookup", (166, 217, 106)),
    ("u_request_in", (102, 189, 99)),
    ("u_response_arbiter", (26, 152, 80)),
    ("u_fill_in", (254, 224, 139)),
    ("u_walk_port", (253, 174, 97)),
    ("u_config", (200, 200, 200)),
]
OTHER = (150, 150, 150)
MACRO = (33, 52, 120)
BACKGROUND = (255, 255, 255)
ROWS = (236, 236, 236)
NOTCH = (90, 90, 90)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [PIXELS_PER_UM]")
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * scale) + 1
    height = int(die.dy() / dbu * scale) + 1
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    pixels[:, :] = BACKGROUND

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) / dbu * scale)
        y0 = int((box.yMin() - die.yMin()) / dbu * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * scale))
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * scale))
        pixels[y0:y1, x0:x1] = colour

    def inst_box(inst):
        box = inst.getBBox()
        return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for row in block.getRows():
        fill(row.getBBox(), ROWS)

    drawn = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        if master.isBlock():
            fill(inst_box(inst), MACRO)
            drawn += 1
            continue
        name = master.getName()
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        colour = OTHER
        for prefix, unit_colour in UNIT_COLOURS:
            if inst.getName().startswith(prefix):
                colour = unit_colour
                break
        fill(inst_box(inst), colour)
        drawn += 1

    for blockage in block.getBlockages():
        box = blockage.getBBox()
        x0 = int((box.xMin() - die.xMin()) / dbu * scale)
        y0 = int((box.yMin() - die.yMin()) / dbu * scale)
        x1 = int((box.xMax() - die.xMin()) / dbu * scale)
        y1 = int((box.yMax() - die.yMin()) / dbu * scale)
        for y in range(y0, y1):
            for x in range(x0, x1):
                if (x + y) % 6 == 0:
                    pixels[y, x] = NOTCH

    if drawn == 0:
        sys.exit("layout_picture: no placed instance in " + sys.argv[1])
    write_png(sys.argv[2], pixels)
    print(f"layout_picture: {drawn} instances, {width} x {height} pixels, {sys.argv[2]}")


main()
