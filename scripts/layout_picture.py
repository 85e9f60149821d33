"""Draw a placed or routed database as a PNG, one colour per unit.

Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG WIDTH MODE,
where MODE is unit (colour by top-level instance) or class (flops, clock
gates, buffers and logic).
"""
import struct
import sys
import zlib

import odb

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
    (0, 0, 128), (128, 128, 0), (0, 128, 128), (128, 0, 0), (255, 215, 0), (0, 255, 127),
]
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def unit_of(inst):
    name = inst.getName()
    for separator in (".", "/"):
        if separator in name:
            return name.split(separator)[0]
    return "top"


def class_of(inst):
    master = inst.getMaster().getName()
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffers and inverters"
    return "logic"


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    database, picture, width, mode = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = [[list(BACKGROUND) for _ in range(width)] for _ in range(height)]
    colours = {}
    group_of = unit_of if mode == "unit" else class_of

    def fill(box, colour, frame=False):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((box.yMin() - die.yMin()) * scale)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x0), min(width, x1)):
                if not frame or y in (y0, y1 - 1) or x in (x0, x1 - 1):
                    row[x] = list(colour)

    # standard cells by unit, macros and hardened blocks in grey
    for inst in block.getInsts():
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"):
            continue
        box = inst.getBBox()
        if master.isBlock():
            fill(box, MACRO)
            fill(box, OUTLINE, frame=True)
            continue
        unit = group_of(inst)
        if unit not in colours:
            colours[unit] = PALETTE[len(colours) % len(PALETTE)]
        fill(box, colours[unit])
    fill(die, OUTLINE, frame=True)
    write_png(picture, width, height, [sum(row, []) for row in pixels])
    for unit, colour in sorted(colours.items()):
        print(f"{unit}: rgb{colour}")


main()
