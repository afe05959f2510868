# A placed database with its spare groups damaged, for the spare check's self-test
# openroad -python -no_init -exit tests/cases/spares_damage.py DATABASE OUTPUT
import sys

import odb

database, output = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# dont_touch would stop the edits below.
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        inst.setDoNotTouch(False)
for net in block.getNets():
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(False)

# Groups 030 to 035 removed, which leaves logic without a group in reach
for inst in list(block.getInsts()):
    if inst.getName()[:9] in [f"spare_{group:03d}" for group in range(30, 36)]:
        odb.dbInst.destroy(inst)

# An incomplete group, an input off its tie, a gate without dont_touch and a taken gate
odb.dbInst.destroy(block.findInst("spare_040_xor2"))
block.findInst("spare_041_nand2_0").findITerm("A").disconnect()
logic = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("NAND2x1_"))
taken = odb.dbNet.create(block, "spare_043_taken")
block.findInst("spare_043_and2").findITerm("Y").connect(taken)
logic.findITerm("A").disconnect()
logic.findITerm("A").connect(taken)

# A group moved onto a macro's halo
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
box = macro.getBBox()
moved = block.findInst("spare_044_inv_0")
moved.setPlacementStatus("PLACED")
moved.setLocation(box.xMax() + 500, box.yMin() + 5400)

# Every spare but one back to dont_touch
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and not inst.getName().endswith("_flop"):
        inst.setDoNotTouch(inst.getName() != "spare_042_buffer")

odb.write_db(db, output)
