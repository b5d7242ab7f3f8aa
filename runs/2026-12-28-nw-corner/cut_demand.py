import collections
import re
import sys

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
DEPTHS = (35, 45, 55, 65, 75, 85, 95, 110)

db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/{sys.argv[1]}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
west_edge = min(box.xMin() for box in macros) / dbu
east_edge = max(box.xMax() for box in macros) / dbu
top = die.yMax() / dbu
# Pins of a macro's outer edge (x 69.99 on lane 0) count as margin pins.
slack = 1.0


def points(net):
    result = []
    for iterm in net.getITerms():
        if "diode" in iterm.getInst().getMaster().getName():
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        result.append((x / dbu, y / dbu))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        result.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    return result


def label(net):
    names = [b.getName() for b in net.getBTerms()] + [i.getInst().getName() for i in net.getITerms()]
    text = " ".join(names)
    if net.getSigType() == "CLOCK":
        return "clock"
    if "pat_in" in text or re.search(r"pattern\.first_stage.*", text) and any(
            i.getMTerm().getName() == "D" and i.getInst().getName().startswith("pattern.first_stage") for i in net.getITerms()):
        return "pattern input"
    if any(i.getMTerm().getName() == "Q" and i.getInst().getName().startswith("pattern.first_stage") for i in net.getITerms()):
        return "first stage output"
    if "pat_out" in text or any(i.getMTerm().getName() == "D" and i.getInst().getName().startswith("pattern.pat_out") for i in net.getITerms()):
        return "pattern output"
    if "smp_" in text or "capture" in text:
        return "sample bus"
    if "lanes[0].datapath.memory.macro" in text or "lanes[6].datapath.memory.macro" in text:
        return "macro pins"
    if any(i.getMTerm().getName() == "SCD" for i in net.getITerms()):
        return "scan"
    if net.getName().startswith("net") and any(i.getInst().getName().startswith("hold") for i in net.getITerms()):
        return "hold chain"
    return "other"


nets = [(net, points(net)) for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
nets = [(net, p) for net, p in nets if len(p) > 1]


def in_margin(x, side):
    return x < west_edge + slack if side == "west" else x > east_edge - slack


print(f"database {sys.argv[1]}: nets that must cross a cut across the margin, depth counted from the die edge")
for corner, side, north in (("NW", "west", True), ("SW", "west", False), ("NE", "east", True), ("SE", "east", False)):
    print(f"{corner}")
    for depth in DEPTHS:
        cut = top - depth if north else depth
        crossing = collections.Counter()
        for net, p in nets:
            # A pin inside the margin on the far side of the cut, beside the macros
            far = [(x, y) for x, y in p if in_margin(x, side) and ((y < cut) if north else (y > cut))]
            near = [(x, y) for x, y in p if ((y > cut) if north else (y < cut))]
            if far and near:
                crossing[label(net)] += 1
        total = sum(crossing.values())
        detail = ", ".join(f"{k} {v}" for k, v in crossing.most_common())
        print(f"   depth {depth:4} um (y {cut:7.1f}): {total:4} nets  ({detail})")
