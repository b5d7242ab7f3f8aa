import sys

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/4_cts.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in sys.argv[1:] if len(sys.argv) > 1 else ("net9720", "net9719", "net9635", "_15065_"):
    net = block.findNet(name)
    ends = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        ends.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} {box.xMin() / dbu:.0f},{box.yMin() / dbu:.0f}")
    ends += [bterm.getName() for bterm in net.getBTerms()]
    print(name, "; ".join(ends))
