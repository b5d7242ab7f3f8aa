import collections

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"


def load(name):
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{RESULTS}/{name}")
    block = db.getChip().getBlock()
    return {inst.getName(): (inst.getLocation(), inst.getMaster().getName()) for inst in block.getInsts()}, db


before, keep_a = load("4_cts.odb")
after, keep_b = load("5_1_grt.odb")
moved = []
resized = collections.Counter()
for name, (location, master) in before.items():
    if name not in after:
        continue
    location_after, master_after = after[name]
    distance = (abs(location[0] - location_after[0]) + abs(location[1] - location_after[1])) / 1000
    if distance > 0.001:
        moved.append((distance, name, master.split("__")[1], location, location_after))
    if master != master_after:
        resized[(master.split("__")[1], master_after.split("__")[1])] += 1
moved.sort(reverse=True)
print(f"4_cts to 5_1_grt: {len(moved)} instances moved, {sum(resized.values())} resized, "
      f"{len(set(after) - set(before))} added, {len(set(before) - set(after))} removed")
kinds = collections.Counter(name.split("[")[0].split("\\")[0] if not name.startswith(("hold", "input", "output", "place", "wire", "clk", "clock")) else name.rstrip("0123456789_") for _, name, _, _, _ in moved)
print("   moved by kind: " + ", ".join(f"{k} {v}" for k, v in kinds.most_common(12)))
for distance, name, master, a, b in moved[:15]:
    print(f"   {distance:6.1f} um {name} {master} {a[0]/1000:.2f},{a[1]/1000:.2f} -> {b[0]/1000:.2f},{b[1]/1000:.2f}")
near = [m for m in moved if m[3][0] < 130000 and m[3][1] > 2390000]
print(f"   in the north-west 130 um square: {len(near)} moved, largest {max((m[0] for m in near), default=0):.1f} um")
