import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/5_1_grt.odb")
block = db.getChip().getBlock()
tech = db.getTech()
grid = block.getGCellGrid()
gcell = 6900
layers = {name: tech.findLayer(name) for name in ("met1", "met2", "met3", "met4")}
rows = len(grid.getGridY())
margins = {"west margin": range(0, 10), "east margin": range(233, 260)}

print("Stored vertical (met2 + met4) and horizontal (met1 + met3) usage over each margin, by band of 20 GCell rows")
for name, columns in margins.items():
    print(name)
    for start in range(0, rows, 20):
        band = range(start, min(rows, start + 20))
        worst_v = worst_h = 0.0
        where_v = where_h = 0
        for r in band:
            vu = sum(grid.getUsage(layers[n], c, r) for n in ("met2", "met4") for c in columns)
            vc = sum(grid.getCapacity(layers[n], c, r) for n in ("met2", "met4") for c in columns)
            hu = sum(grid.getUsage(layers[n], c, r) for n in ("met1", "met3") for c in columns)
            hc = sum(grid.getCapacity(layers[n], c, r) for n in ("met1", "met3") for c in columns)
            if vu / vc > worst_v:
                worst_v, where_v = vu / vc, r
            if hc and hu / hc > worst_h:
                worst_h, where_h = hu / hc, r
        print(f"   y {start * 6.9:7.1f}..{min(rows, start + 20) * 6.9:7.1f}: worst row vertical {100 * worst_v:4.0f} % "
              f"(y {where_v * 6.9:.1f}), horizontal {100 * worst_h:4.0f} % (y {where_h * 6.9:.1f})")
