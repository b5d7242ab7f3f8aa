import collections
import re

REPORTS = "build/flow/reports/sky130hd/oruro_rdc/base"
WEST, EAST = 69.46, 1605.86
TOP, BOTTOM = 2478.84, 46.56


def area(x, y):
    corner = 130.0
    if x < corner and y > 2521.44 - corner:
        return "NW corner (130 um square)"
    if x > 1795.84 - corner and y > 2521.44 - corner:
        return "NE corner"
    if x < corner and y < corner:
        return "SW corner"
    if x > 1795.84 - corner and y < corner:
        return "SE corner"
    if y >= TOP:
        return "north margin"
    if y < BOTTOM:
        return "south margin"
    if x < WEST:
        return "west margin"
    if x >= EAST:
        return "east margin"
    return "spine and channels"


for step in (10, 20, 30, 40):
    text = open(f"{REPORTS}/congestion-{step}.rpt").read()
    counts = collections.Counter()
    overflow = collections.Counter()
    capacity = collections.defaultdict(list)
    for block in text.split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        comment = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", block)
        x, y = float(box.group(1)), float(box.group(2))
        name = area(x, y)
        counts[name] += 1
        overflow[name] += int(comment.group(3))
        if name.startswith("NW"):
            capacity[int(comment.group(1))].append(int(comment.group(2)))
    total = sum(counts.values())
    print(f"round {step}: {total} GCells over, {sum(overflow.values())} tracks over: "
          + ", ".join(f"{name} {counts[name]} ({overflow[name]})" for name in sorted(counts, key=lambda n: -counts[n])))
    if capacity:
        print("   NW corner GCells by router capacity: " + ", ".join(
            f"capacity {c}: {len(u)} GCells, usage {min(u)} to {max(u)}" for c, u in sorted(capacity.items())))
