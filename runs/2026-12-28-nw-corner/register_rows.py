import collections
import re
import sys

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/{sys.argv[1]}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = collections.defaultdict(list)
offsets = []
for inst in block.getInsts():
    match = re.match(r"pattern\.first_stage\\?\[(\d+)\\?\]", inst.getName())
    if not match or int(match.group(1)) > 63:
        continue
    bit = int(match.group(1))
    box = inst.getBBox()
    pin = block.findBTerm(f"pat_in[{bit}]").getBBox()
    pin_x = (pin.xMin() + pin.xMax()) / 2 / dbu
    rows[box.yMin() / dbu].append((box.xMin() / dbu, bit, inst.getMaster().getName().split("__")[1]))
    offsets.append(abs((box.xMin() + box.xMax()) / 2 / dbu - pin_x))

print(f"{sys.argv[1]}: first-stage flops of pat_in[63:0], by row from the north (x of the cell, bit)")
for y in sorted(rows, reverse=True):
    cells = sorted(rows[y])
    print(f"   y {y:8.2f}: " + "  ".join(f"{x:6.2f}:{bit}" for x, bit, _ in cells) + f"   ({', '.join(sorted(set(m for _, _, m in cells)))})")
offsets.sort()
print(f"   x offset between flop and its pin: median {offsets[len(offsets) // 2]:.1f} um, max {offsets[-1]:.1f} um")
