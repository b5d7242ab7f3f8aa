import re

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"


def positions(name):
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{RESULTS}/{name}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    result = {}
    for inst in block.getInsts():
        match = re.match(r"pattern\.(first_stage|pat_out)\\?\[(\d+)\\?\]", inst.getName())
        if match:
            box = inst.getBBox()
            result[(match.group(1), int(match.group(2)))] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu,
                                                           inst.getMaster().getName().split("__")[1])
    return result


stages = ["3_3_place_gp.odb", "3_place.odb", "4_cts.odb", "5_1_grt.odb"]
data = {name: positions(name) for name in stages}
corners = {"NW": ("first_stage", range(0, 64)), "NE": ("first_stage", range(64, 128)),
           "SW": ("pat_out", range(0, 64)), "SE": ("pat_out", range(64, 128))}
for corner, (stage, bits) in corners.items():
    keys = [(stage, bit) for bit in bits]
    overlaps = 0
    rows = {}
    for key in keys:
        x0, y0, x1, master = data[stages[0]][key]
        rows.setdefault(y0, []).append((x0, x1))
    for spans in rows.values():
        spans.sort()
        overlaps += sum(1 for a, b in zip(spans, spans[1:]) if a[1] > b[0] + 1e-6)
    print(f"{corner}: {len(keys)} {stage} flops, {overlaps} overlapping pairs at the registers' own rows after global placement "
          f"({sorted(set(data[stages[0]][k][3] for k in keys))})")
    for before, after in zip(stages, stages[1:]):
        moves = []
        for key in keys:
            a = data[before][key]
            b = data[after][key]
            moves.append(abs(a[0] - b[0]) + abs(a[1] - b[1]))
        moved = [m for m in moves if m > 0.01]
        print(f"   {before} to {after}: {len(moved)} moved, largest {max(moves):.1f} um")
