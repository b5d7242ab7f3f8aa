import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/5_1_grt.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def ends(net):
    points = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if "diode" in inst.getMaster().getName():
            continue
        box = inst.getBBox()
        points.append(f"{inst.getName()} {(box.xMin() + box.xMax()) / 2 / dbu:.0f},{(box.yMin() + box.yMax()) / 2 / dbu:.0f}")
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(f"{bterm.getName()} {(box.xMin() + box.xMax()) / 2 / dbu:.0f},{(box.yMin() + box.yMax()) / 2 / dbu:.0f}")
    return points


print("Signal nets whose guides span over 300 um (half-perimeter) with a pin inside x < 130 um, y > 2390 um")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    guides = [guide.getBox() for guide in net.getGuides()]
    if not guides:
        continue
    x0 = min(b.xMin() for b in guides) / dbu
    y0 = min(b.yMin() for b in guides) / dbu
    x1 = max(b.xMax() for b in guides) / dbu
    y1 = max(b.yMax() for b in guides) / dbu
    if (x1 - x0) + (y1 - y0) < 300:
        continue
    corner = False
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        if box.xMax() / dbu < 130 and box.yMin() / dbu > 2390:
            corner = True
    if not corner:
        continue
    # Bounding box of the pins themselves
    px = []
    py = []
    for iterm in net.getITerms():
        if "diode" in iterm.getInst().getMaster().getName():
            continue
        box = iterm.getInst().getBBox()
        px.append((box.xMin() + box.xMax()) / 2 / dbu)
        py.append((box.yMin() + box.yMax()) / 2 / dbu)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        px.append((box.xMin() + box.xMax()) / 2 / dbu)
        py.append((box.yMin() + box.yMax()) / 2 / dbu)
    diodes = sum(1 for iterm in net.getITerms() if "diode" in iterm.getInst().getMaster().getName())
    print(f"{net.getName():28} guides x {x0:6.1f}..{x1:6.1f} y {y0:7.1f}..{y1:7.1f}  pins span {max(px) - min(px) + max(py) - min(py):6.1f} um  diodes {diodes:3}  | " + "; ".join(ends(net)))
