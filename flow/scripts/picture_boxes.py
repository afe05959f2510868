# Box list of a placed or routed database for picture.py, with the cells coloured by lane
# openroad -python -no_init -exit picture_boxes.py DATABASE BOXES
import re
import sys

import odb

database, boxes_file = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# Lanes
# Synthesis keeps hierarchical names on registers and macros only, so every other cell takes the lane that most
# of its neighbours have, a few passes outward from the named cells. Nets of more than 40 pins (clocks,
# resets, enables) tell nothing about place and are left out.
def named_lane(inst):
    match = re.match(r"lane([01])\.", inst.getName())
    if match:
        return f"lane{match.group(1)}"
    return "cell" if re.match(r"(csr|scan)", inst.getName()) else None


lanes = {inst.getName(): named_lane(inst) for inst in block.getInsts()}
for _ in range(12):
    changed = False
    for inst in block.getInsts():
        if lanes[inst.getName()] is not None:
            continue
        votes = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) > 40:
                continue
            for other in net.getITerms():
                lane = lanes[other.getInst().getName()]
                if lane is not None:
                    votes[lane] = votes.get(lane, 0) + 1
        if votes:
            lanes[inst.getName()] = max(votes, key=votes.get)
            changed = True
    if not changed:
        break

# Spare groups
# Each group is drawn as its cells' box grown by a micron, and each spare cell that drives logic (a change
# took it) as its own box grown by a micron and a half, so that both show at the README's size.
# A free flop's QN reaches only the next flop's SI, through the chain's buffers where there are any.
def scan_only(net, depth=0):
    for load in net.getITerms():
        if not load.isInputSignal() or load.getMTerm().getName() == "SI":
            continue
        inst = load.getInst()
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if depth > 20 or not re.match(r"(BUF|HB)", inst.getMaster().getName()) or not outputs \
                or not scan_only(outputs[0], depth + 1):
            return False
    return True


def drives_logic(inst):
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if inst.getName().endswith("_flop"):
        return not all(scan_only(net) for net in outputs)
    return any(load.isInputSignal() for net in outputs for load in net.getITerms())


spare_groups = {}
for inst in block.getInsts():
    match = re.match(r"(spare_[0-9]{3})_", inst.getName())
    if match:
        spare_groups.setdefault(match.group(1), []).append(inst)
grow = block.getDbUnitsPerMicron()

# Macro outlines are drawn 0.3 um inside their boxes, so that abutting macros of a mirrored pair show apart.
inset = int(0.3 * block.getDbUnitsPerMicron())
with open(boxes_file, "w") as boxes:
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            kind = "macro"
            corners = (box.xMin() + inset, box.yMin() + inset, box.xMax() - inset, box.yMax() - inset)
        else:
            if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            kind = lanes[inst.getName()] or "cell"
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        boxes.write(f"{kind} {' '.join(map(str, corners))}\n")
    for members in spare_groups.values():
        boxes_of = [inst.getBBox() for inst in members]
        boxes.write(f"spare {min(b.xMin() for b in boxes_of) - grow} {min(b.yMin() for b in boxes_of) - grow} "
                    f"{max(b.xMax() for b in boxes_of) + grow} {max(b.yMax() for b in boxes_of) + grow}\n")
        for inst in members:
            if not inst.getName().endswith(("tie_low", "tie_high")) and drives_logic(inst):
                box = inst.getBBox()
                boxes.write(f"spare_taken {box.xMin() - 3 * grow // 2} {box.yMin() - 3 * grow // 2} "
                            f"{box.xMax() + 3 * grow // 2} {box.yMax() + 3 * grow // 2}\n")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.write(f"keepout {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    die = block.getDieArea()
    boxes.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
