"""Placed top by unit: each standard cell drawn as a dot in its unit's colour.

Flat synthesis keeps the unit's name only on registers, clock gates, clamps and
kept cells; other logic and the repair buffers are grey. Macros are outlined.

Run with OpenROAD's Python: openroad -python -no_splash -exit scripts/unit_map.py DB PNG
The picture is written with zlib alone, since the flow's Python has no imaging package.
"""

import struct
import sys
import zlib

import odb

COLOURS = {
    "u_ingress": (220, 50, 50),
    "u_order": (50, 110, 220),
    "u_dispatch_out": (40, 170, 60),
    "u_search_req": (230, 150, 20),
    "u_search_rsp": (170, 50, 200),
    "u_ring": (0, 190, 190),
    "u_clamp2": (90, 90, 90),
    "u_clamp3": (90, 90, 90),
}
OTHER = (190, 190, 190)
OUTLINE = (0, 0, 0)
SCALE = 2


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_map.py DB PNG")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu * SCALE) + 1
    height = int(die.yMax() / dbu * SCALE) + 1
    image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def dot(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            image[height - 1 - y][3 * x:3 * x + 3] = bytes(colour)

    counts = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        x = int(box.xMin() / dbu * SCALE)
        y = int(box.yMin() / dbu * SCALE)
        if inst.getMaster().isBlock():
            for edge_x in range(x, int(box.xMax() / dbu * SCALE) + 1):
                dot(edge_x, y, OUTLINE)
                dot(edge_x, int(box.yMax() / dbu * SCALE), OUTLINE)
            for edge_y in range(y, int(box.yMax() / dbu * SCALE) + 1):
                dot(x, edge_y, OUTLINE)
                dot(int(box.xMax() / dbu * SCALE), edge_y, OUTLINE)
            continue
        unit = inst.getName().replace("\\", "").split(".")[0]
        colour = COLOURS.get(unit, OTHER)
        counts[unit if unit in COLOURS else "other"] = counts.get(unit if unit in COLOURS else "other", 0) + 1
        for step_x in range(SCALE):
            for step_y in range(SCALE):
                dot(x + step_x, y + step_y, colour)

    raw = b"".join(b"\x00" + bytes(row) for row in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(sys.argv[2], "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))
    for unit in sorted(counts):
        print(f"unit map: {unit} {counts[unit]} cells")
    if not counts:
        sys.exit("unit map: no standard cell in the database")


main()
