import collections

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/5_1_grt.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
gcell = 6900


def crossings(x0, x1, boundaries):
    """Nets whose vertical-layer guides cross each horizontal GCell boundary between x0 and x1, by layer."""
    counts = {y: collections.Counter() for y in boundaries}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        seen = set()
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in ("met2", "met4"):
                continue
            box = guide.getBox()
            if box.xMax() <= x0 or box.xMin() >= x1:
                continue
            for y in boundaries:
                if box.yMin() < y < box.yMax():
                    for column in range(max(x0, box.xMin()) // gcell, (min(x1, box.xMax()) - 1) // gcell + 1):
                        seen.add((y, layer, column))
        for y, layer, column in seen:
            counts[y][layer] += 1
    return counts


def stored(x0, x1, y0, y1):
    result = {}
    for name in ("met1", "met2", "met3", "met4"):
        layer = tech.findLayer(name)
        use = cap = 0
        for c in range(x0 // gcell, x1 // gcell):
            for r in range(y0 // gcell, y1 // gcell):
                use += grid.getUsage(layer, c, r)
                cap += grid.getCapacity(layer, c, r)
        result[name] = (use, cap)
    return result


patches = {"NW": (0, 69000, 2442600, 2477100), "SW": (0, 69000, 41400, 75900)}
for corner, (x0, x1, y0, y1) in patches.items():
    print(f"{corner} patch x {x0/dbu:.1f}..{x1/dbu:.1f} y {y0/dbu:.1f}..{y1/dbu:.1f}")
    values = stored(x0, x1, y0, y1)
    print("   stored grid, usage/raw tracks: " + ", ".join(f"{n} {u:.0f}/{c:.0f} ({100*u/c:.0f} %)" for n, (u, c) in values.items()))
    boundaries = list(range(y0, y1 + 1, gcell))
    counts = crossings(x0, x1, boundaries)
    for y in boundaries:
        print(f"   guides crossing y {y/dbu:7.1f}: met2 {counts[y]['met2']:4}  met4 {counts[y]['met4']:4}  together {counts[y]['met2'] + counts[y]['met4']:4}")
