# Spare cell groups on a placed or final database
# openroad -python -no_init -exit tests/spares.py DATABASE CHAIN_FILE [--taken]
import math
import re
import sys

import odb

database, chain_file = sys.argv[1:3]
taken_allowed = "--taken" in sys.argv[3:]
failures = 0

# The group as the placement stage lays it out, and the limits of the spare plan
GROUP = {
    "flop": "SDFHx1", "inv_0": "INVx2", "inv_1": "INVx2", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2", "aoi21": "AOI21x1",
    "oai21": "OAI21x1", "xor2": "XOR2x1", "buffer": "BUFx4", "hold": "HB4xp67", "tie_low": "TIELOx1",
    "tie_high": "TIEHIx1",
}
REACH_UM = 15.0
HALO_UM = 2.0
PIN_BAND_UM = 2.0
SHARE_PCT = (1.0, 2.0)


def result(name, value, passed, bound):
    global failures
    print(f"FIGURE {name} {value}")
    print(f"{'PASS' if passed else 'FAIL'} {name} {value} ({bound})")
    if not passed:
        failures += 1


def unreadable(name, reason):
    global failures
    print(f"FAIL {name}: {reason}")
    failures += 1


def finish():
    print(f"{failures} spare checks failed")
    sys.exit(1 if failures else 0)


try:
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
except Exception as error:
    unreadable("database", f"{database}: {error}")
    finish()
dbu = block.getDbUnitsPerMicron()

# Groups by name
groups = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_([0-9]{3})_([a-z0-9_]+)", inst.getName())
    if match:
        groups.setdefault(match.group(1), {})[match.group(2)] = inst
if not groups:
    unreadable("spare_groups", f"no spare cells in {database}")
    finish()
incomplete = []
for group, cells in sorted(groups.items()):
    masters = {cell: re.sub(r"_ASAP7_75t_[A-Z]+$", "", inst.getMaster().getName()) for cell, inst in cells.items()}
    if masters != GROUP:
        incomplete.append(group)
result("spare_groups", len(groups), not incomplete,
       "each with the full set of cells" + (f"; incomplete: {' '.join(incomplete[:5])}" if incomplete else ""))

# Share of the standard-cell area
def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


standard = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
            and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
spares = [inst for cells in groups.values() for inst in cells.values()]
share = 100 * sum(area(inst) for inst in spares) / sum(area(inst) for inst in standard)
result("spare_area_pct", round(share, 2), SHARE_PCT[0] <= share <= SHARE_PCT[1],
       f"{SHARE_PCT[0]} to {SHARE_PCT[1]} of {sum(area(inst) for inst in standard):.1f} um2 of standard cells")

# Reach
# Distance from each logic cell's centre to the centre of the nearest group
def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


group_centres = []
for cells in groups.values():
    points = [centre(inst.getBBox()) for inst in cells.values()]
    group_centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
spare_names = {inst.getName() for inst in spares}
worst = (0.0, "")
for inst in standard:
    if inst.getName() in spare_names:
        continue
    x, y = centre(inst.getBBox())
    distance = min(math.hypot(x - gx, y - gy) for gx, gy in group_centres)
    if distance > worst[0]:
        worst = (distance, inst.getName())
result("spare_reach_um", round(worst[0], 2), worst[0] <= REACH_UM, f"<= {REACH_UM} from every logic cell, worst {worst[1]}")

# Keep-out, macro halos and pin rows
halo = round(HALO_UM * dbu)
band = round(PIN_BAND_UM * dbu)
core = block.getCoreArea()
forbidden = [blockage.getBBox() for blockage in block.getBlockages()]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        forbidden.append(odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
misplaced = []
for inst in spares:
    box = inst.getBBox()
    inside = any(box.xMin() < area_box.xMax() and box.xMax() > area_box.xMin() and box.yMin() < area_box.yMax()
                 and box.yMax() > area_box.yMin() for area_box in forbidden)
    in_band = (box.xMin() < core.xMin() + band or box.xMax() > core.xMax() - band
               or box.yMin() < core.yMin() + band or box.yMax() > core.yMax() - band)
    if inside or in_band or not inst.isPlaced():
        misplaced.append(inst.getName())
result("spares_misplaced", len(misplaced), not misplaced,
       f"none in the keep-out, a {HALO_UM} um macro halo or the {PIN_BAND_UM} um pin band"
       + (f"; {' '.join(misplaced[:4])}" if misplaced else ""))

# Ties and dont_touch
# Every input of a spare gate, and the flop's D, is on a net that the group's own tie cell drives. A gate
# taken by a change (--taken) is left out of the tie count but must keep its dont_touch.
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# A free flop's QN reaches only the next flop's SI, through the chain's hold buffers where shift needed them.
def scan_only(net, depth=0):
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        if load.getMTerm().getName() == "SI":
            continue
        inst = load.getInst()
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if depth > 20 or not re.match(r"(BUF|HB)", inst.getMaster().getName()) or not outputs \
                or not scan_only(outputs[0], depth + 1):
            return False
    return not net.getBTerms()


untied = []
untouchable = []
taken = []
for group, cells in sorted(groups.items()):
    ties = {cells.get("tie_low"), cells.get("tie_high")}
    for cell, inst in cells.items():
        if cell != "flop" and not inst.isDoNotTouch():
            untouchable.append(inst.getName())
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        loads = [load for net in outputs for load in net.getITerms() if load.isInputSignal()] + \
                [bterm for net in outputs for bterm in net.getBTerms()]
        used = cell not in ("flop", "tie_low", "tie_high") and loads
        if cell == "flop":
            used = not all(scan_only(net) for net in outputs)
        if used:
            taken.append(inst.getName())
            continue
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if not iterm.isInputSignal() or (cell == "flop" and pin in ("SI", "SE", "CLK")):
                continue
            net = iterm.getNet()
            if net is None or driver(net) not in ties:
                untied.append(f"{inst.getName()}/{pin}")
result("spare_inputs_untied", len(untied), not untied,
       "every input of an unused spare on its group's tie cell" + (f"; {' '.join(untied[:4])}" if untied else ""))
result("spares_without_dont_touch", len(untouchable), not untouchable,
       "every spare gate dont_touch" + (f"; {' '.join(untouchable[:4])}" if untouchable else ""))
result("spares_taken", len(taken), taken_allowed or not taken,
       "taken by a change" if taken_allowed else "none taken" + (f"; {' '.join(taken[:4])}" if taken else ""))

# Flops on the ungated trunks and on the chains
def clock_source(inst, pin):
    net = inst.findITerm(pin).getNet()
    for _ in range(100):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None or not re.match(r"(BUF|INV|CKINV)", source.getMaster().getName()):
            return None
        net = source.findITerm("A").getNet()
    return None


try:
    lines = open(chain_file).read().splitlines()
    if not lines or lines[0] != "chain\tposition\tkind\tclock\tinverted\tinstance":
        raise ValueError("no chain file header")
    chained = set()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"unparsed line: {line}")
        chained.add(fields[5])
except (OSError, ValueError) as error:
    unreadable("spare_flops", f"{chain_file}: {error}")
    finish()
flops = [cells["flop"] for cells in groups.values() if "flop" in cells]
clocks = {}
stray = []
for flop in flops:
    source = clock_source(flop, "CLK")
    clocks[source] = clocks.get(source, 0) + 1
    if source not in ("clk_core", "clk_csr") or flop.getName() not in chained:
        stray.append(flop.getName())
result("spare_flops_stray", len(stray), not stray and clocks.get("clk_csr", 0) > 0,
       f"every spare flop on a chain and on an ungated trunk; {clocks.get('clk_core', 0)} on clk_core, "
       f"{clocks.get('clk_csr', 0)} on clk_csr" + (f"; {' '.join(stray[:4])}" if stray else ""))

finish()
