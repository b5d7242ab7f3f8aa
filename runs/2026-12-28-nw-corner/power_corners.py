import collections

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/5_1_grt.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
reach = 130 * dbu

corners = {
    "NW": (die.xMin(), die.yMax() - reach, die.xMin() + reach, die.yMax()),
    "NE": (die.xMax() - reach, die.yMax() - reach, die.xMax(), die.yMax()),
    "SW": (die.xMin(), die.yMin(), die.xMin() + reach, die.yMin() + reach),
    "SE": (die.xMax() - reach, die.yMin(), die.xMax(), die.yMin() + reach),
}


def inside(box, area):
    return box.xMax() > area[0] and box.xMin() < area[2] and box.yMax() > area[1] and box.yMin() < area[3]


for corner, area in corners.items():
    straps = []
    vias = collections.Counter()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not inside(box, area):
                    continue
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vias[via.getName() if via else "?"] += 1
                    continue
                layer = box.getTechLayer().getName()
                if layer == "met4":
                    straps.append((net.getName(), box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
                if layer == "met5":
                    pass
    print(f"{corner}: corner square x {area[0]/dbu:.0f}..{area[2]/dbu:.0f} y {area[1]/dbu:.0f}..{area[3]/dbu:.0f}")
    for name, x0, x1, y0, y1 in sorted(straps, key=lambda s: s[1]):
        print(f"   met4 {name} x {x0:.2f}..{x1:.2f} y {y0:.2f}..{y1:.2f}")
    for name, count in sorted(vias.items()):
        print(f"   via {name}: {count}")

# met4 straps over the whole west and east margins
for label, low, high in (("west margin", 9.66, 69.46), ("east margin", 1605.86, 1786.18)):
    xs = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "met4":
                    continue
                if box.xMin() / dbu >= low and box.xMax() / dbu <= high and box.yMax() - box.yMin() > 100 * dbu:
                    xs.add((net.getName(), round(box.xMin() / dbu, 2), round(box.xMax() / dbu, 2)))
    print(f"{label} ({high - low:.2f} um): {len(xs)} met4 straps " + ", ".join(f"{n} {a}..{b}" for n, a, b in sorted(xs, key=lambda s: s[1])))

# met2 tracks under the via stacks of the west-margin straps, in the rows beside the top of lane 0
tech = db.getTech()
met2 = tech.findLayer("met2")
tracks = block.findTrackGrid(met2).getGridX()
clearance = met2.getWidth() / 2 + met2.getSpacing()
blocked = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() or box.xMax() > 69460 or box.yMin() < 2442600 or box.yMax() > 2477100:
                continue
            for track in tracks:
                if track + clearance > box.xMin() and track - clearance < box.xMax():
                    blocked.add((net.getName(), track))
for name in ("VDD", "VSS"):
    xs = sorted(t / dbu for n, t in blocked if n == name)
    print(f"   {name}: met2 tracks under via pads at x " + " ".join(f"{x:.2f}" for x in xs))
print(f"west margin, y 2442.6..2477.1: {len(blocked)} met2 tracks lie under strap via pads "
      f"(one stack per rail of the strap's net, every 5.44 um)")
