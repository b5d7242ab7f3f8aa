import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/5_1_grt.odb")
block = db.getChip().getBlock()

# Port behind each input buffer that drives a detoured net
for name in ("input474", "input540", "input594", "input595", "input596", "input597", "input600", "input604",
             "input469", "input508", "input487", "input481", "input507"):
    inst = block.findInst(name)
    net = inst.findITerm("A").getNet()
    ports = [bterm.getName() for bterm in net.getBTerms()]
    if not ports:
        driver = next(iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal())
        ports = [bterm.getName() for bterm in driver.findITerm("A").getNet().getBTerms()] + [f"via {driver.getName()}"]
    print(name, ports)
