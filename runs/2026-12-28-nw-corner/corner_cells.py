import collections
import re
import sys

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
database = sys.argv[1] if len(sys.argv) > 1 else "5_1_grt.odb"

db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/{database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
west_edge = min(box.xMin() for box in macros) / dbu
east_edge = max(box.xMax() for box in macros) / dbu
halo = 4.14
depth = 90.0
x0, y0, x1, y1 = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))

# The pattern register boxes of flow/registers.tcl
boxes = {
    "NW": (x0, y1 - depth, west_edge - halo, y1),
    "NE": (east_edge + halo, y1 - depth, x1, y1),
    "SW": (x0, y0, west_edge - halo, y0 + depth),
    "SE": (east_edge + halo, y0, x1, y0 + depth),
}


def kind(inst):
    master = inst.getMaster().getName()
    name = inst.getName()
    if inst.getMaster().isBlock():
        return "macro"
    if "diode" in master:
        return "diode"
    if "tap" in master or "fill" in master or "decap" in master:
        return "tap/fill"
    if re.search(r"__s?df|__s?edf", master):
        return "flop"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith("input") or name.startswith("output"):
        return "port buffer"
    if "clkbuf" in master or "clkdly" in master or name.startswith("clk") or "clock" in name:
        return "clock"
    if re.search(r"__(buf|dlygate|dlymetal)", master):
        return "other buffer"
    return "logic"


print(f"database {database}")
for corner, (bx0, by0, bx1, by1) in boxes.items():
    counts = collections.Counter()
    area = collections.Counter()
    for inst in block.getInsts():
        box = inst.getBBox()
        cx = (box.xMin() + box.xMax()) / 2 / dbu
        cy = (box.yMin() + box.yMax()) / 2 / dbu
        if not (bx0 <= cx < bx1 and by0 <= cy < by1):
            continue
        k = kind(inst)
        counts[k] += 1
        area[k] += inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
    free = (bx1 - bx0) * (by1 - by0)
    used = sum(value for key, value in area.items() if key != "tap/fill")
    print(f"{corner} box {bx0:.2f} {by0:.2f} {bx1:.2f} {by1:.2f} ({free:.0f} um2), "
          f"cells without taps and fill {used:.0f} um2 = {100 * used / free:.1f} %")
    for key in sorted(counts):
        print(f"   {key:13} {counts[key]:5} {area[key]:9.1f} um2")
