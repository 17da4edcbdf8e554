"""Placement picture of cnr: macros in grey, cells coloured by their top-level unit."""

import argparse
import struct
import zlib

import odb

# Unit colours, by the first part of an instance name
COLOURS = {
    "u_input": (230, 159, 0),
    "u_decimator": (240, 228, 66),
    "u_window": (86, 180, 233),
    "u_scheduler": (0, 114, 178),
    "u_filter": (213, 94, 0),
    "u_upsampler": (204, 121, 167),
    "u_coarse_store": (0, 158, 115),
    "u_delay": (120, 94, 240),
    "u_output": (153, 79, 0),
    "u_ring_node": (0, 0, 0),
    "u_table_set": (90, 90, 90),
}
OTHER = (200, 200, 200)
MACRO = (110, 110, 110)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:(y * width + x1 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER") and inst.isPlaced():
            fill(inst.getBBox(), COLOURS.get(inst.getName().split(".")[0], OTHER))

    for x in range(width):
        for y in (0, height - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(OUTLINE)
    for y in range(height):
        for x in (0, width - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(OUTLINE)

    write_png(args.out, width, height, pixels)


if __name__ == "__main__":
    main()
