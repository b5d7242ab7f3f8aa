import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
LAYERS = ("met1", "met2", "met3", "met4")

db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/5_1_grt.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
edges_x = list(grid.getGridX()) + [block.getDieArea().xMax()]
edges_y = list(grid.getGridY()) + [block.getDieArea().yMax()]
layers = {name: tech.findLayer(name) for name in LAYERS}
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
west_edge = min(box.xMin() for box in macros)
east_edge = max(box.xMax() for box in macros)
top_edge = max(box.yMax() for box in macros)
bottom_edge = min(box.yMin() for box in macros)
die = block.getDieArea()
depth = 90 * dbu


def columns_between(x0, x1):
    return [c for c in range(len(edges_x) - 1) if edges_x[c] >= x0 and edges_x[c + 1] <= x1]


def rows_between(y0, y1):
    return [r for r in range(len(edges_y) - 1) if edges_y[r] >= y0 and edges_y[r + 1] <= y1]


# Margin GCells wholly outside the macro columns, over the depth of the pattern register boxes
corners = {
    "NW": (columns_between(die.xMin(), west_edge), rows_between(die.yMax() - depth - 10880, die.yMax())),
    "NE": (columns_between(east_edge, die.xMax()), rows_between(die.yMax() - depth - 10880, die.yMax())),
    "SW": (columns_between(die.xMin(), west_edge), rows_between(die.yMin(), die.yMin() + depth + 10880)),
    "SE": (columns_between(east_edge, die.xMax()), rows_between(die.yMin(), die.yMin() + depth + 10880)),
}

print("Stored GCell grid of 5_1_grt.odb: usage includes blockages and adjustments, capacity is the raw track count.")
print(f"{'corner':6} {'GCells':>6} " + " ".join(f"{name + ' use/cap':>17}" for name in LAYERS) + "   full vertical GCells (met2 and met4 both at capacity)")
for corner, (columns, rows) in corners.items():
    sums = {}
    full = {}
    for name, layer in layers.items():
        capacity = usage = 0
        count = 0
        for c in columns:
            for r in rows:
                cap = grid.getCapacity(layer, c, r)
                use = grid.getUsage(layer, c, r)
                capacity += cap
                usage += use
                count += use >= cap
        sums[name] = (usage, capacity)
        full[name] = count
    both = sum(1 for c in columns for r in rows
               if grid.getUsage(layers["met2"], c, r) >= grid.getCapacity(layers["met2"], c, r)
               and grid.getUsage(layers["met4"], c, r) >= grid.getCapacity(layers["met4"], c, r))
    cells = len(columns) * len(rows)
    x0, x1 = edges_x[columns[0]] / dbu, edges_x[columns[-1] + 1] / dbu
    y0, y1 = edges_y[rows[0]] / dbu, edges_y[rows[-1] + 1] / dbu
    print(f"{corner:6} {cells:6} " + " ".join(
        f"{sums[n][0]:6}/{sums[n][1]:5} {100 * sums[n][0] / sums[n][1]:4.0f}%" for n in LAYERS)
        + f"   {both} (x {x0:.1f}..{x1:.1f}, y {y0:.1f}..{y1:.1f}; met2 full {full['met2']}, met4 full {full['met4']})")

# Row by row over the margin width: vertical usage and capacity (met2 + met4)
for corner, (columns, rows) in corners.items():
    print(f"{corner} by GCell row, met2 and met4 over {len(columns)} columns (use/cap), met1 and met3 likewise")
    for r in sorted(rows, reverse=True):
        vu = sum(grid.getUsage(layers[n], c, r) for n in ("met2", "met4") for c in columns)
        vc = sum(grid.getCapacity(layers[n], c, r) for n in ("met2", "met4") for c in columns)
        hu = sum(grid.getUsage(layers[n], c, r) for n in ("met1", "met3") for c in columns)
        hc = sum(grid.getCapacity(layers[n], c, r) for n in ("met1", "met3") for c in columns)
        print(f"   y {edges_y[r] / dbu:7.1f}..{edges_y[r + 1] / dbu:7.1f}  vertical {vu:4}/{vc:4} {100 * vu / vc:4.0f}%"
              f"   horizontal {hu:4}/{hc:4} {100 * hu / hc:4.0f}%")
