import re
import statistics
import sys

import odb

RESULTS = "build/flow/results/sky130hd/oruro_rdc/base"
database = sys.argv[1] if len(sys.argv) > 1 else "5_1_grt.odb"
verbose = len(sys.argv) > 2

db = odb.dbDatabase.create()
odb.read_db(db, f"{RESULTS}/{database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def is_flop(inst):
    return re.search(r"__s?df|__s?edf", inst.getMaster().getName()) is not None


def guide_box(net):
    guides = list(net.getGuides())
    if not guides:
        return None
    boxes = [guide.getBox() for guide in guides]
    return (min(b.xMin() for b in boxes) / dbu, min(b.yMin() for b in boxes) / dbu,
            max(b.xMax() for b in boxes) / dbu, max(b.yMax() for b in boxes) / dbu)


def walk_in(bterm):
    """Cells from an input port to the first flop, following single buffers."""
    chain = []
    net = bterm.getNet()
    pin_x, pin_y = centre(bterm.getBBox())
    nets = []
    for _ in range(12):
        nets.append(net)
        loads = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and "diode" not in iterm.getInst().getMaster().getName()]
        flops = [iterm for iterm in loads if is_flop(iterm.getInst()) and iterm.getMTerm().getName() == "D"]
        if flops:
            return chain, flops[0].getInst(), nets
        buffers = [iterm for iterm in loads if re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)", iterm.getInst().getMaster().getName())]
        if len(buffers) != 1:
            return chain, None, nets
        inst = buffers[0].getInst()
        chain.append(inst)
        net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())
    return chain, None, nets


def walk_out(bterm):
    """Cells from an output port back to the flop that drives it."""
    chain = []
    net = bterm.getNet()
    nets = []
    for _ in range(12):
        nets.append(net)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return chain, None, nets
        inst = drivers[0].getInst()
        if is_flop(inst):
            return chain, inst, nets
        chain.append(inst)
        net = inst.findITerm("A").getNet()
    return chain, None, nets


def report(label, bits, direction):
    distances, path_lengths, buffer_counts, wire = [], [], [], []
    for name in bits:
        bterm = block.findBTerm(name)
        pin = centre(bterm.getBBox())
        chain, flop, nets = (walk_in if direction == "in" else walk_out)(bterm)
        if flop is None:
            print(f"  {name}: no flop found")
            continue
        position = centre(flop.getBBox())
        distance = abs(position[0] - pin[0]) + abs(position[1] - pin[1])
        points = [pin] + [centre(inst.getBBox()) for inst in chain] + [position]
        if direction == "out":
            points = [pin] + [centre(inst.getBBox()) for inst in chain] + [position]
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        distances.append(distance)
        path_lengths.append(length)
        buffer_counts.append(len(chain))
        spans = [guide_box(net) for net in nets]
        spans = [span for span in spans if span]
        widest = max(((s[2] - s[0]) + (s[3] - s[1]) for s in spans), default=0.0)
        wire.append(widest)
        if verbose:
            cells = " ".join(f"{inst.getName()}({inst.getMaster().getName().split('__')[1]})@{centre(inst.getBBox())[0]:.0f},{centre(inst.getBBox())[1]:.0f}" for inst in chain)
            print(f"  {name:12} pin {pin[0]:7.2f},{pin[1]:7.2f} flop {flop.getName()} @ {position[0]:7.2f},{position[1]:7.2f} "
                  f"straight {distance:6.1f} um through cells {length:6.1f} um, widest guide box half-perimeter {widest:6.1f} um; {cells}")
    print(f"{label}: {len(distances)} bits, pin to flop {min(distances):.1f} to {max(distances):.1f} um "
          f"(median {statistics.median(distances):.1f}), through the buffers {min(path_lengths):.1f} to "
          f"{max(path_lengths):.1f} um (median {statistics.median(path_lengths):.1f}), "
          f"buffers on the way {min(buffer_counts)} to {max(buffer_counts)} (total {sum(buffer_counts)}), "
          f"guide half-perimeter over {len([w for w in wire if w > 300])} bits above 300 um, max {max(wire):.0f} um")


print(f"database {database}")
report("NW pat_in[63:0]", [f"pat_in[{bit}]" for bit in range(64)], "in")
report("NE pat_in[127:64]", [f"pat_in[{bit}]" for bit in range(64, 128)], "in")
report("SW pat_out[63:0]", [f"pat_out[{bit}]" for bit in range(64)], "out")
report("SE pat_out[127:64]", [f"pat_out[{bit}]" for bit in range(64, 128)], "out")
