import sys

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/{sys.argv[1]}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Port buffer of each west pattern input against its flop and its pin
below = beside = above = 0
for bit in range(64):
    net = block.findBTerm(f"pat_in[{bit}]").getNet()
    loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()
             and "diode" not in iterm.getInst().getMaster().getName()]
    buffer = next(inst for inst in loads if inst.getName().startswith(("input", "hold")))
    flop = block.findInst(f"pattern.first_stage\\[{bit}\\]$_DFF_PN0_")
    buffer_y = buffer.getBBox().yMin() / dbu
    flop_y = flop.getBBox().yMin() / dbu
    if buffer_y < flop_y - 0.01:
        below += 1
    elif buffer_y > flop_y + 0.01:
        above += 1
    else:
        beside += 1
print(f"{sys.argv[1]}: first cell after each of pat_in[63:0] stands below its flop for {below} bits, "
      f"in the flop's row for {beside}, between pin and flop for {above}")
