"""Placement picture of a database, as PNG.

Usage: openroad -python -no_init flow/picture.py DATABASE PICTURE [WIDTH]

Macros are grey, flip-flops blue, clock gates orange, the pin registers of
the pattern bus and psum red, other cells green, taps and fill left out.
Soft blockages are outlined in yellow.
"""

import struct
import sys
import zlib

import numpy
import odb

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "macro": (150, 150, 150),
    "halo": (215, 215, 215),
    "logic": (60, 160, 60),
    "flop": (40, 80, 200),
    "gate": (240, 140, 20),
    "pin_register": (220, 30, 30),
    "blockage": (230, 200, 0),
    "pin": (0, 0, 0),
}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def pin_registers(block):
    """Flops at the D or Q end of a pat_* or psum_* port, through port buffers."""
    found = set()
    for term in block.getBTerms():
        name = term.getName()
        if not (name.startswith("pat_") or name.startswith("psum_")):
            continue
        nets = [term.getNet()]
        for _ in range(3):
            following = []
            for net in nets:
                if net is None:
                    continue
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    if "df" in master and iterm.getMTerm().getName() in ("D", "Q"):
                        found.add(inst.getName())
                    elif "buf" in master:
                        other = "X" if iterm.getMTerm().getName() == "A" else "A"
                        following.append(inst.findITerm(other).getNet())
            nets = following
    return found


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    pixels[:, :] = COLOURS["background"]

    def fill(box, colour, outline=False):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = height - 1 - int((box.yMax() - die.yMin()) * scale)
        y1 = max(y0 + 1, height - 1 - int((box.yMin() - die.yMin()) * scale))
        x0, x1 = max(0, x0), min(width, x1)
        y0, y1 = max(0, y0), min(height, y1)
        if outline:
            pixels[y0:y1, x0] = colour
            pixels[y0:y1, x1 - 1] = colour
            pixels[y0, x0:x1] = colour
            pixels[y1 - 1, x0:x1] = colour
        else:
            pixels[y0:y1, x0:x1] = colour

    fill(block.getCoreArea(), COLOURS["core"])
    registers = pin_registers(block)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        name = master.getName()
        box = inst.getBBox()
        if master.isBlock():
            fill(box, COLOURS["macro"])
            continue
        if "tapvpwrvgnd" in name or "__fill" in name or "__decap" in name:
            continue
        if inst.getName() in registers:
            colour = COLOURS["pin_register"]
        elif "dlclkp" in name:
            colour = COLOURS["gate"]
        elif "__sdf" in name or "__sedf" in name or "__df" in name:
            colour = COLOURS["flop"]
        else:
            colour = COLOURS["logic"]
        fill(box, colour)
    for blockage in block.getBlockages():
        if blockage.isSoft():
            fill(blockage.getBBox(), COLOURS["blockage"], outline=True)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                fill(shape, COLOURS["pin"])
    write_png(picture, pixels)


if __name__ == "__main__":
    main()
