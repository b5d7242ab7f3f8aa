"""Global-route guides over the macros, by the unit that drives each net and by the strips of its pins.

Usage: openroad -python -no_init flow/over_macros.py DATABASE [LINES]

DATABASE is a globally routed one, such as global_route.odb from flow/report_place.tcl. The macros block
met1 to met4, so every guide length over a macro is wire that the channels could not take. For each signal
net the script adds up the length of its guides that lies over a macro (the longer side of each overlap) and
prints the totals:

- by logical source: the net's driver, followed back through buffers and inverters to the first other cell,
  named by the register or port that it belongs to (indices shown as [*]); nets whose source is a
  combinational cell count as 'logic between registers';
- by strips: the strip of the driver and the strips of the loads, with the macro row or channel that a
  margin or spine pin stands beside.

LINES (default 30) sets the length of each list.
"""

import collections
import re
import sys

import odb

from congestion import strip_namer

BUFFERS = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)_")


def band_namer(block):
    """Name of the macro row or channel at a height, counted from the north."""
    macros = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda box: (-box.yMin(), box.xMin()))
    rows = [(macros[2 * k].yMin(), macros[2 * k].yMax()) for k in range(5)]

    def name(y):
        if y >= rows[0][1]:
            return "north"
        if y < rows[4][0]:
            return "south"
        for k in range(5):
            if rows[k][0] <= y < rows[k][1]:
                return f"row {k + 1}"
        for k in range(4):
            if rows[k + 1][1] <= y < rows[k][0]:
                return f"channel {k + 1}-{k + 2}"
        return "?"

    return name


def overlap_over_macros(box, macros):
    total = 0
    for macro in macros:
        x0, x1 = max(box.xMin(), macro.xMin()), min(box.xMax(), macro.xMax())
        y0, y1 = max(box.yMin(), macro.yMin()), min(box.yMax(), macro.yMax())
        if x1 > x0 and y1 > y0:
            total += max(x1 - x0, y1 - y0)
    return total


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(net, depth=0):
    """Register, port or logic at the start of a net, through buffers and inverters."""
    out = driver(net)
    if out is None:
        terms = net.getBTerms()
        return "port " + (terms[0].getName() if terms else net.getName())
    inst = out.getInst()
    if BUFFERS.search(inst.getMaster().getName()) and depth < 50:
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                return source(iterm.getNet(), depth + 1)
    return inst.getName()


def unit(name):
    name = re.sub(r"\[\d+\]", "[*]", name.replace("\\", ""))
    name = re.sub(r"\$_.*", "", name)
    if name.startswith("port "):
        return re.sub(r"\[\*\].*", "", name)
    if "." not in name:
        return "logic between registers"
    return ".".join(name.split(".")[:3])


def main():
    database = sys.argv[1]
    lines = int(sys.argv[2]) if len(sys.argv) > 2 else 30
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    strip = strip_namer(block)
    band = band_namer(block)

    def place(x, y):
        name = strip(x, y)
        if name in ("west margin", "east margin", "spine"):
            return f"{name} at {band(y)}"
        if name in ("over macros",):
            return f"SRAM pin at {band(y)}"
        return name

    by_source = collections.Counter()
    by_strips = collections.Counter()
    nets = 0
    total = 0.0
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        guides = net.getGuides()
        if not guides:
            continue
        length = sum(overlap_over_macros(guide.getBox(), macros) for guide in guides) / dbu
        if length <= 0:
            continue
        start = None
        ends = set()
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if not found:
                box = iterm.getInst().getBBox()
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            if iterm.isOutputSignal():
                start = place(x, y)
            else:
                ends.add(place(x, y))
        for term in net.getBTerms():
            for pin in term.getBPins():
                box = pin.getBBox()
                name = place((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                if term.getIoType() == "INPUT":
                    start = name
                else:
                    ends.add(name)
        ends.discard(start)
        by_strips[(start, ", ".join(sorted(ends)) or "same strip")] += length
        by_source[unit(source(net))] += length
        nets += 1
        total += length

    print(f"guide length over macros: {total:.0f} um on {nets} signal nets")
    print("by logical source:")
    for name, length in by_source.most_common(lines):
        print(f"{length:10.0f} um {100 * length / total:5.1f} %  {name}")
    print("by strips (driver -> loads):")
    for (start, ends), length in by_strips.most_common(lines):
        print(f"{length:10.0f} um {100 * length / total:5.1f} %  {start} -> {ends}")


if __name__ == "__main__":
    main()
