# Sign-off power by group of cells, from a run's power/instances.tsv and its final database
# INPUT_DB=... POWER_INSTANCES=.../power/instances.tsv OUTPUT=FILE.rst openroad -python -no_init -exit power_groups.py
import math
import os
import sys

import odb

database = os.environ["INPUT_DB"]
instances_file = os.environ["POWER_INSTANCES"]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()


def fail(message):
    sys.exit(f"power_groups: {message}")


# Clock nets
# The tree stage and every later buffer on a clock mark their nets CLOCK. A register clock pin on a net
# without the mark would put its driver among the combinational cells, so it stops the script.
clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
if not clock_nets:
    fail(f"no clock nets in {database}")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getMTerm().getSigType() == "CLOCK" and net is not None and net.getName() not in clock_nets:
            fail(f"clock pin {inst.getName()}/{iterm.getMTerm().getName()} is on {net.getName()}, not marked CLOCK")


# Groups
# Clock gates and the tree's dummy loads count with the clock network, ahead of registers and logic.
def group_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macros"
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        return "fill and taps"
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    if any(net is not None and net.getName() in clock_nets for net in outputs):
        return "clock network"
    if inputs and all(net is None for net in outputs) and all(net.getName() in clock_nets for net in inputs):
        return "clock network"
    if master.isSequential():
        return "registers"
    return "combinational"


groups = {inst.getName().replace("\\", ""): group_of(inst) for inst in block.getInsts()}

# Power table
columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
order = ["clock network", "registers", "combinational", "macros", "fill and taps"]
sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in order}
file_total = 0.0
seen = set()
with open(instances_file) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != columns:
        fail(f"{instances_file} starts with {header}, expected {columns}")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            name, cell = fields[:2]
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            fail(f"{instances_file} line {number} unreadable: {line.strip()}")
        if not all(map(math.isfinite, (internal, switching, leakage, total))):
            fail(f"{instances_file} line {number} has a power that is not a number")
        if name not in groups:
            fail(f"{name} of {instances_file} line {number} is not in {database}")
        if name in seen:
            fail(f"{name} appears twice in {instances_file}")
        seen.add(name)
        row = sums[groups[name]]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            row[index] += value
        file_total += total
missing = len(groups) - len(seen)
if missing:
    fail(f"{missing} instances of {database} are missing from {instances_file}, for example "
         f"{next(name for name in groups if name not in seen)}")

grouped_total = sum(row[4] for row in sums.values())
if file_total <= 0 or abs(grouped_total - file_total) > 0.001 * file_total:
    fail(f"groups add up to {grouped_total * 1e3:.3f} mW, the file to {file_total * 1e3:.3f} mW")

# Report
rows = [["group", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share"]]
for group in order:
    count, internal, switching, leakage, total = sums[group]
    rows.append([group, f"{count:,}", f"{internal * 1e3:.2f}", f"{switching * 1e3:.2f}", f"{leakage * 1e3:.2f}",
                 f"{total * 1e3:.2f}", f"{100 * total / file_total:.1f}%"])
totals = [sum(row[index] for row in sums.values()) for index in range(5)]
rows.append(["total", f"{totals[0]:,}", *(f"{value * 1e3:.2f}" for value in totals[1:]), "100.0%"])

lines = [f".. list-table:: Power by group, {os.path.basename(database)} and its sign-off power table",
         "   :header-rows: 1", ""]
for row in rows:
    lines.append(f"   * - {row[0]}")
    lines.extend(f"     - {cell}" for cell in row[1:])
lines += ["", "The registers' row holds the internal power of their own clock pins. The switching power of each clock",
          "net, the register clock pins' capacitance included, counts with the cell that drives it in the clock network.",
          f"The file sums to {file_total * 1e3:.3f} mW."]
with open(os.environ["OUTPUT"], "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"power_groups: {len(seen):,} instances, {file_total * 1e3:.3f} mW, written to {os.environ['OUTPUT']}")
