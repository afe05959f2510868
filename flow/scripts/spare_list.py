# Spare groups of a database with their free cells, nearest first to the given instances
# openroad -python -no_init -exit flow/scripts/spare_list.py DATABASE [INSTANCE ...]
import math
import re
import sys

import odb

database, near = sys.argv[1], sys.argv[2:]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# A flop's QN may reach the next flop's SI through the chain's hold buffers.
def scan_only(net, depth=0):
    for load in net.getITerms():
        if not load.isInputSignal() or load.getMTerm().getName() == "SI":
            continue
        inst = load.getInst()
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if depth > 20 or not re.match(r"(BUF|HB)", inst.getMaster().getName()) or not outputs \
                or not scan_only(outputs[0], depth + 1):
            return False
    return not net.getBTerms()


def free(cell, inst):
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    loads = [load for net in outputs for load in net.getITerms() if load.isInputSignal()]
    if cell == "flop":
        return all(scan_only(net) for net in outputs)
    return not loads and not any(net.getBTerms() for net in outputs)


groups = {}
for inst in block.getInsts():
    match = re.fullmatch(r"(spare_[0-9]{3})_([a-z0-9_]+)", inst.getName())
    if match:
        groups.setdefault(match.group(1), {})[match.group(2)] = inst

points = []
for name in near:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"no instance {name}")
    points.append(centre(inst))
target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else None

rows = []
for group, cells in groups.items():
    places = [centre(inst) for inst in cells.values()]
    x = sum(px for px, _ in places) / len(places)
    y = sum(py for _, py in places) / len(places)
    clock = cells["flop"].findITerm("CLK").getNet()
    distance = math.hypot(x - target[0], y - target[1]) if target else 0.0
    rows.append((distance, group, x, y, clock.getName() if clock else "-",
                 " ".join(cell for cell, inst in sorted(cells.items()) if free(cell, inst) and not cell.startswith("tie"))))
print("group       x um    y um   distance  flop clock net          free cells")
for distance, group, x, y, clock, cells in sorted(rows):
    print(f"{group}  {x:6.1f}  {y:6.1f}  {distance:8.1f}  {clock:<24} {cells}")
