# Layout picture from a database
import fnmatch
import os
import struct
import zlib

import odb


# Write rows of RGB pixels as a PNG
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


# Draw the placement
def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["IMAGE_ODB"])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    width = int(os.environ.get("IMAGE_WIDTH", "900"))
    scale = width / die.dx()
    height = int(die.dy() * scale)
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(box, colour, every=1):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
        for y in range(y0, y1):
            for x in range(x0, x1):
                if (x + y) % every == 0:
                    offset = (y * width + x) * 3
                    pixels[offset:offset + 3] = colour

    # Draw blockages, cells, macros, M7 straps and pins
    for blockage in block.getBlockages():
        paint(blockage.getBBox(), b"\xc8\xc8\xc8", 1 if not blockage.isSoft() else 3)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            paint(inst.getBBox(), b"\x2f\x4f\x6f")
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP"):
            paint(inst.getBBox(), b"\x7a\x9c\xc6")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    paint(box, b"\xd0\x4a\x02")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                paint(box, b"\xc0\x00\x00")

    # Ring the cells that IMAGE_MARK names, so that a few small cells show at this scale
    pattern = os.environ.get("IMAGE_MARK", "")
    marked = 0
    if pattern:
        ring = int(5.0 / scale)
        for inst in block.getInsts():
            if fnmatch.fnmatchcase(inst.getName(), pattern):
                box = inst.getBBox()
                outer = odb.Rect(box.xMin() - ring, box.yMin() - ring, box.xMax() + ring, box.yMax() + ring)
                inner = odb.Rect(box.xMin() - ring // 2, box.yMin() - ring // 2, box.xMax() + ring // 2, box.yMax() + ring // 2)
                paint(outer, b"\xe0\x10\x80")
                paint(inner, b"\xff\xff\xff")
                paint(box, b"\xe0\x10\x80")
                marked += 1
        print(f"image: marked {marked} cells named {pattern}")

    write_png(os.environ["IMAGE_PNG"], width, height, pixels)
    print(f"image: wrote {os.environ['IMAGE_PNG']} ({width} x {height})")


if __name__ == "__main__":
    main()
