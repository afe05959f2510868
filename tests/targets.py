# Project targets that the sign-off command does not judge
# openroad -python -no_init -exit tests/targets.py FLOORPLAN_REPORT DATABASE CHAIN_FILE
import os
import re
import sys

import odb

floorplan_report, database, chain_file = sys.argv[1:4]
failures = 0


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


# Starting utilization
try:
    text = open(floorplan_report).read()
except OSError:
    text = ""
match = re.search(r"^starting utilization ([0-9.]+)%$", text, re.M)
if match:
    # The die height is rounded to whole rows, which moves the figure by about 0.25 points.
    utilization = float(match.group(1))
    result("starting_utilization_pct", utilization, abs(utilization - 52) <= 0.5, "52 +- 0.5")
else:
    unreadable("starting_utilization_pct", f"{floorplan_report} is missing or has no starting utilization line")

# Outline and keep-out
# A missing database crashes read_db, so it is looked for first.
if not os.path.isfile(database):
    unreadable("database", f"no {database}")
    print(f"{failures} targets failed")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
aspect = die.dx() / die.dy()
result("aspect_ratio", round(aspect, 4), abs(aspect - 2) <= 0.002, "2:1")

# The keep-out figure is the side of the placement blockage at the origin, which must be W/5 and carry an
# obstruction on every signal layer.
side = die.dx() / 5
grid = 0.01 * dbu
corner = [blockage.getBBox() for blockage in block.getBlockages()
          if blockage.getBBox().xMin() <= 0 and blockage.getBBox().yMin() <= 0]
if corner:
    box = corner[0]
    square = abs(box.xMax() - side) <= grid and abs(box.yMax() - side) <= grid
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().xMin() <= 0 and obstruction.getBBox().yMin() <= 0
              and obstruction.getBBox().xMax() >= box.xMax() and obstruction.getBBox().yMax() >= box.yMax()}
    missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in layers]
    result("keepout_side_um", round(box.xMax() / dbu, 3), square and not missing,
           f"square of W/5 = {side / dbu:.3f} at the southwest corner, obstructed on M1 to M7"
           + (f", not on {' '.join(missing)}" if missing else ""))
else:
    unreadable("keepout_side_um", f"no placement blockage at the southwest corner in {database}")

# Vt mix
# Ties, taps and fillers are left out, since the scan flops' temporary ties alone would halve the share.
cells = [inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
slvt = sum(name.endswith("_SL") for name in cells)
if cells:
    result("slvt_pct", round(100 * slvt / len(cells), 2), slvt <= 0.35 * len(cells), f"<= 35 of {len(cells)} logic cells")
else:
    unreadable("slvt_pct", f"no standard cells in {database}")


# Clock gating
# A flop counts as gated when its clock, traced back through buffers and inverters, passes a clock gate.
def clock_gate(inst, pin):
    net = inst.findITerm(pin).getNet()
    for _ in range(100):
        if net is None or net.getBTerms():
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            return driver
        if not re.match(r"(BUF|HB|INV|CKINV)", master):
            return None
        net = driver.findITerm("A").getNet()
    return None


def gated(inst):
    return clock_gate(inst, "CLK") is not None


# Spare flops sit on the ungated trunks by design and are left out.
flops = [inst for inst in block.getInsts()
         if re.match(r"(DFF|SDF)", inst.getMaster().getName()) and not inst.getName().startswith("spare_")]
behind_gate = sum(gated(inst) for inst in flops)
if flops:
    # What runs without a gate is the control that changes every cycle (valid and state bits, pointers,
    # synchronizers), about 300 flops or 3.4%. The bar at 95% fails when a wide group such as one lane's
    # input register (300 flops) loses its gate.
    result("clock_gated_flops_pct", round(100 * behind_gate / len(flops), 2), behind_gate >= 0.95 * len(flops),
           f">= 95 of {len(flops)} flops")
else:
    unreadable("clock_gated_flops_pct", f"no flops in {database}")

# Macro clocks
# Each register file's wclk and rclk must trace back to its own row's gate, because the clock tree
# stage rebuilds the macro branches and could otherwise hang them on the free-running tree.
regfiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
misplaced = []
for inst in regfiles:
    lane_row = re.match(r"(lane[01])\.completion_buffer\.bank\\?\[([01])\\?\]", inst.getName())
    for pin, gate_name in (("wclk", "write_gate"), ("rclk", "read_gate")):
        gate = clock_gate(inst, pin)
        expected = lane_row and gate and re.match(
            rf"{lane_row.group(1)}\.completion_buffer\.bank\\?\[{lane_row.group(2)}\\?\]\.{gate_name}\.", gate.getName())
        if not expected:
            misplaced.append(f"{inst.getName()}/{pin}")
if len(regfiles) == 20:
    result("macro_clocks_behind_row_gate", 40 - len(misplaced), not misplaced,
           "40 of 40 register-file clock pins" + (f"; not behind their row gate: {' '.join(misplaced[:4])}" if misplaced else ""))
else:
    unreadable("macro_clocks_behind_row_gate", f"{len(regfiles)} register files in {database}, expected 20")

# Scan chains
# The chain file has a header and one row a cell from scan_in to scan_out.
try:
    lines = open(chain_file).read().splitlines()
    if not lines or lines[0] != "chain\tposition\tkind\tclock\tinverted\tinstance":
        raise ValueError("no chain file header")
    lengths = {}
    for line in lines[1:]:
        match = re.fullmatch(r"([0-9]+)\t[0-9]+\t(flop|lockup)\t[a-z_]+\t[01]\t\S+", line)
        if not match:
            raise ValueError(f"unparsed line: {line}")
        if match.group(2) == "flop":
            lengths[int(match.group(1))] = lengths.get(int(match.group(1)), 0) + 1
    if not lengths:
        raise ValueError("no chains")
    result("scan_chains", len(lengths), sorted(lengths) == list(range(8)), "8, numbered 0 to 7")
    spread = 100 * (max(lengths.values()) / min(lengths.values()) - 1)
    result("scan_chain_spread_pct", round(spread, 2), spread <= 5, "longest within 5 of the shortest")
except (OSError, ValueError) as error:
    unreadable("scan_chains", f"{chain_file}: {error}")

print(f"{failures} targets failed")
sys.exit(1 if failures else 0)
