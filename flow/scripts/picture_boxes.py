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
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.write(f"keepout {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    die = block.getDieArea()
    boxes.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
