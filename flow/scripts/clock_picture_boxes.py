# Clock network of a database as boxes and lines for clock_picture.py
# INPUT_DB=... OUTPUT=SHAPES openroad -python -no_init -exit clock_picture_boxes.py
import os
import sys

import odb

database = os.environ["INPUT_DB"]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
roots = [bterm.getNet() for bterm in block.getBTerms() if bterm.getNet() in clock_nets]
if not clock_nets or not roots:
    sys.exit(f"clock_picture_boxes: no clock nets from a clock port in {database}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Nets behind a clock gate
# Walked down from the clock ports, a net is gated once any cell above it is sequential (an ICG).
gated = {}
queue = [(net, False) for net in roots]
while queue:
    net, behind_gate = queue.pop()
    if net.getName() in gated:
        continue
    gated[net.getName()] = behind_gate
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() in clock_nets:
                queue.append((output.getNet(), behind_gate or inst.getMaster().isSequential()))

# Cells of the clock network by kind, drawn at least 1.2 um square to stay visible at 1000 px
least = int(1.2 * dbu)
shapes = []
for net in clock_nets:
    driver = driver_of(net)
    if driver is None:
        continue
    inst = driver.getInst()
    if inst.getMaster().isSequential():
        kind = "gate"
    elif inst.getName().startswith(("clkbuf_macro_", "clkbuf_tap_", "clkbuf_gate_")):
        kind = "branch_buffer"
    elif inst.getName().startswith(("tree_split_", "port_clock_")):
        kind = "split_buffer"
    else:
        kind = "buffer"
    box = inst.getBBox()
    x, y = centre(box)
    half_width = max(box.xMax() - box.xMin(), least) // 2
    half_height = max(box.yMax() - box.yMin(), least) // 2
    shapes.append(f"{kind} {x - half_width} {y - half_height} {x + half_width} {y + half_height}")

# Clock nets as lines from the driver to each sink
lines = []
for net in clock_nets:
    driver = driver_of(net)
    if driver is not None:
        start = driver.getAvgXY()[1:]
    else:
        bterms = list(net.getBTerms())
        if not bterms:
            continue
        start = centre(bterms[0].getBBox())
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if any(iterm.getInst().getMaster().isBlock() for iterm in sinks):
        kind = "macro_net"
    else:
        kind = "gated_net" if gated.get(net.getName(), False) else "tree_net"
    for iterm in sinks:
        found, x, y = iterm.getAvgXY()
        if not found:
            x, y = centre(iterm.getInst().getBBox())
        lines.append(f"{kind} {start[0]} {start[1]} {x} {y}")

inset = int(0.3 * dbu)
outlines = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        outlines.append(f"macro {box.xMin() + inset} {box.yMin() + inset} {box.xMax() - inset} {box.yMax() - inset}")
for blockage in block.getBlockages():
    box = blockage.getBBox()
    outlines.append(f"keepout {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
die = block.getDieArea()
outlines.append(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}")

with open(os.environ["OUTPUT"], "w") as out:
    out.write("\n".join(outlines + lines + shapes) + "\n")
print(f"clock_picture_boxes: {len(clock_nets)} clock nets, {len(lines)} sinks, {len(shapes)} clock cells")
