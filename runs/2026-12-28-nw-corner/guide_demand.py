import collections
import re

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
VERTICAL = ("met2", "met4")

db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/5_1_grt.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
gcell = grid.getGridX()[1] - grid.getGridX()[0]
tech = db.getTech()


def is_flop(inst):
    return re.search(r"__s?df|__s?edf", inst.getMaster().getName()) is not None


def is_buffer(inst):
    return re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)", inst.getMaster().getName()) is not None


def signal_loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and "diode" not in iterm.getInst().getMaster().getName()]


def output_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()), None)


# Net groups
group = {}


def follow(net, label, depth=6):
    """Mark a net and the nets behind single buffers on it."""
    for _ in range(depth):
        if net is None or net.getName() in group:
            return
        group[net.getName()] = label
        loads = [iterm.getInst() for iterm in signal_loads(net) if is_buffer(iterm.getInst())]
        if len(loads) != 1 or len(signal_loads(net)) != 1:
            return
        net = output_net(loads[0])


for bterm in block.getBTerms():
    name = bterm.getName()
    if name.startswith("pat_in"):
        follow(bterm.getNet(), "pattern, pin to first stage")
    elif name.startswith("smp_"):
        follow(bterm.getNet(), "sample bus, pin to capture")
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("pattern.first_stage"):
        follow(inst.findITerm("Q").getNet(), "pattern, first stage to second")
    elif name.startswith("pattern.pat_out"):
        follow(inst.findITerm("Q").getNet(), "pattern, second stage to pin")
for net in block.getNets():
    if net.getName() in group:
        continue
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    insts = [iterm.getInst() for iterm in net.getITerms()]
    if net.getSigType() == "CLOCK" or any(iterm.getMTerm().getName() in ("CLK", "GATE", "GCLK", "clk0", "clk1") for iterm in net.getITerms()):
        group[net.getName()] = "clock"
    elif any(inst.getMaster().isBlock() and inst.getName().startswith("lanes[0]") for inst in insts):
        group[net.getName()] = "lane 0 macro pins"
    elif any(inst.getMaster().isBlock() and inst.getName().startswith("lanes[6]") for inst in insts):
        group[net.getName()] = "lane 6 macro pins"
    elif any(iterm.getMTerm().getName() == "SCD" for iterm in net.getITerms()):
        group[net.getName()] = "scan chain (and a flop output)"
    elif any(inst.getName().startswith("capture") for inst in insts):
        group[net.getName()] = "sample capture"
    else:
        group[net.getName()] = "other"


def demand(x0, y0, x1, y1):
    """Nets with a vertical-layer guide through GCells of the box, by group and layer."""
    counts = collections.Counter()
    through = collections.Counter()
    examples = collections.defaultdict(set)
    for net in block.getNets():
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in VERTICAL:
                continue
            box = guide.getBox()
            if box.xMax() <= x0 or box.xMin() >= x1 or box.yMax() <= y0 or box.yMin() >= y1:
                continue
            label = group.get(net.getName(), "other")
            columns = (min(box.xMax(), x1) - max(box.xMin(), x0)) // gcell
            rows = (min(box.yMax(), y1) - max(box.yMin(), y0)) // gcell
            counts[(label, layer)] += columns * rows
            if box.yMin() <= y0 and box.yMax() >= y1:
                through[label] += 1
                examples[label].add(net.getName())
    return counts, through, examples


def capacity(x0, y0, x1, y1):
    layers = {name: tech.findLayer(name) for name in VERTICAL}
    total = collections.Counter()
    used = collections.Counter()
    for c in range(x0 // gcell, x1 // gcell):
        for r in range(y0 // gcell, y1 // gcell):
            for name, layer in layers.items():
                total[name] += grid.getCapacity(layer, c, r)
                used[name] += grid.getUsage(layer, c, r)
    return total, used


um = lambda value: int(round(value * dbu))
# Five GCell rows of the patch beside the top of lane 0, and the matching rows beside the bottom of lane 6
patches = {
    "NW": (0, um(2442.6), um(69.0), um(2477.1)),
    "SW": (0, um(41.4), um(69.0), um(75.9)),
    "NE": (um(1607.7), um(2442.6), um(1795.8), um(2477.1)),
}
for corner, (x0, y0, x1, y1) in patches.items():
    counts, through, examples = demand(x0, y0, x1, y1)
    total, used = capacity(x0, y0, x1, y1)
    gcells = ((x1 - x0) // gcell) * ((y1 - y0) // gcell)
    print(f"{corner} patch x {x0/dbu:.1f}..{x1/dbu:.1f} y {y0/dbu:.1f}..{y1/dbu:.1f}, {gcells} GCells; "
          f"stored met2 {used['met2']:.0f}/{total['met2']:.0f}, met4 {used['met4']:.0f}/{total['met4']:.0f}")
    labels = sorted({label for label, _ in counts}, key=lambda l: -(counts[(l, 'met2')] + counts[(l, 'met4')]))
    for label in labels:
        print(f"   {label:34} guide GCells met2 {counts[(label, 'met2')]:4}  met4 {counts[(label, 'met4')]:4}   nets through all rows {through[label]:4}")
    print(f"   {'all':34} guide GCells met2 {sum(v for k, v in counts.items() if k[1] == 'met2'):4}  met4 {sum(v for k, v in counts.items() if k[1] == 'met4'):4}   nets through all rows {sum(through.values()):4}")
    print(f"   other, through: {sorted(examples['other'])[:25]}")
