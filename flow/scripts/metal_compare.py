# Metal-only change order against its start DEF: metal_compare.py START_DEF RESULT_DEF TOUCHED_NETS TECH_LEF
# Only the touched nets' entries may differ, block vias may be added, and nothing from V5 up may change.
import re
import sys
from collections import Counter, defaultdict

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "REGIONS",
            "GROUPS", "FILLS", "SCANCHAINS", "PINPROPERTIES", "STYLES")
UNNAMED = ("BLOCKAGES", "FILLS")
TOP_METAL = 5

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_def(file_name):
    header = []
    sections = {}
    with open(file_name) as file:
        lines = file.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^([A-Z]+) (\d+) ;\s*$", line)
        if not match or match.group(1) not in SECTIONS:
            header.append(line)
            index += 1
            continue
        name, count = match.group(1), int(match.group(2))
        entries = {}
        order = []
        current = None
        index += 1
        while lines[index] != f"END {name}":
            line = lines[index]
            if current is None:
                start = re.match(r"^\s*- (\S+)", line)
                if not start:
                    raise SystemExit(f"{file_name}:{index + 1}: no entry starts here in {name}: {line[:80]}")
                current = [line]
                entry_name = str(len(order)) if name in UNNAMED else start.group(1)
            else:
                current.append(line)
            if re.search(r";\s*$", line):
                if entry_name in entries:
                    raise SystemExit(f"{file_name}:{index + 1}: {name} entry {entry_name} twice")
                entries[entry_name] = current
                order.append(entry_name)
                current = None
            index += 1
            if index >= len(lines):
                raise SystemExit(f"{file_name}: no END {name}")
        if current is not None:
            raise SystemExit(f"{file_name}: unfinished entry in {name}")
        if len(entries) != count:
            raise SystemExit(f"{file_name}: {name} says {count} entries and holds {len(entries)}")
        sections[name] = (count, entries, order)
        index += 1
    return header, sections


def lef_via_layers(file_name):
    vias = {}
    name = None
    with open(file_name) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = set()
            elif name and words[0] == "LAYER":
                vias[name].add(words[1])
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
    return vias


def def_via_layers(entries):
    vias = {}
    for name, lines in entries.items():
        text = " ".join(lines)
        layers = set(re.findall(r"\+ RECT (\S+)", text))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            layers.update(match.groups())
        if not layers:
            raise SystemExit(f"via {name}: no layers")
        vias[name] = layers
    return vias


def level(layer):
    """Metal n is level 2n, the cut above it 2n + 1, so V5 is 11 and M6 is 12."""
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if match:
        return 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)
    if layer == "Pad":
        return 100
    raise SystemExit(f"unknown layer {layer}")


UPPER = 2 * TOP_METAL + 1


def routing(lines):
    """Wiring elements of a NETS entry as (layer, points, via, rect, text)."""
    text = " ".join(lines)
    start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not start:
        return []
    body = text[start.end():].rstrip().rstrip(";")
    elements = []
    for part in re.split(r"\bNEW\b", body):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        via = None
        rect = None
        position = 1
        x = y = None
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                rect = tuple(int(value) for value in words[position + 2:close])
                position = close + 1
            elif word == "MASK":
                position += 2
            elif re.fullmatch(r"[A-Za-z]\S*", word) and via is None:
                via = word
                position += 1
            else:
                raise SystemExit(f"wiring word not read: {word} in {part.strip()[:100]}")
        elements.append((layer, points, via, rect, " ".join(words)))
    return elements


def upper_elements(elements, via_layers):
    upper = []
    for layer, points, via, rect, text in elements:
        layers = {layer} if (len(points) > 1 or rect) else set()
        if via:
            if via not in via_layers:
                raise SystemExit(f"via {via} is neither in the LEF nor in the DEF")
            layers |= via_layers[via]
        if any(level(name) >= UPPER for name in layers):
            upper.append(text)
    return upper


def lengths(elements):
    total = Counter()
    for layer, points, via, rect, text in elements:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            total[layer] += abs(x2 - x1) + abs(y2 - y1)
    return total


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")


def components(entries):
    placed = {}
    for name, lines in entries.items():
        match = COMPONENT.match(" ".join(lines))
        if not match:
            raise SystemExit(f"component {name} not read")
        placed[name] = match.groups()[1:]
    return placed


start_name, result_name, touched_name, lef_name = sys.argv[1:5]
start_header, start = read_def(start_name)
result_header, result = read_def(result_name)
with open(touched_name) as file:
    touched = {line.strip() for line in file if line.strip()}
if not touched:
    raise SystemExit(f"no touched nets in {touched_name}")

# Everything outside the sections
if start_header != result_header:
    fail("lines outside the sections differ")

for name in sorted(set(start) | set(result)):
    if name not in start or name not in result:
        fail(f"section {name} only in {'the start' if name in start else 'the result'}")
        continue
    if name in ("NETS", "VIAS", "COMPONENTS"):
        continue
    if start[name][1] != result[name][1] or start[name][2] != result[name][2]:
        different = [entry for entry in start[name][1] if start[name][1][entry] != result[name][1].get(entry)]
        fail(f"{name} differs ({len(different)} entries, first {different[:3]})")

# Components
start_cells = components(start["COMPONENTS"][1])
result_cells = components(result["COMPONENTS"][1])
changed = sorted(name for name in set(start_cells) | set(result_cells) if start_cells.get(name) != result_cells.get(name))
if changed:
    fail(f"{len(changed)} components added, removed, moved or resized, first {changed[:5]}")
elif start["COMPONENTS"][1] != result["COMPONENTS"][1] or start["COMPONENTS"][2] != result["COMPONENTS"][2]:
    fail("COMPONENTS text differs")

# Vias
start_vias = start.get("VIAS", (0, {}, []))[1]
result_vias = result.get("VIAS", (0, {}, []))[1]
for name in start_vias:
    if result_vias.get(name) != start_vias[name]:
        fail(f"block via {name} changed or removed")
added_vias = sorted(set(result_vias) - set(start_vias))
lef_vias = lef_via_layers(lef_name)
start_via_layers = {**lef_vias, **def_via_layers(start_vias)}
result_via_layers = {**lef_vias, **def_via_layers(result_vias)}
for name in added_vias:
    if any(level(layer) >= UPPER for layer in result_via_layers[name]):
        fail(f"added block via {name} is on V5 or above")

# Nets
start_nets = start["NETS"][1]
result_nets = result["NETS"][1]
missing = sorted(touched - set(start_nets) - set(result_nets))
if missing:
    fail(f"touched nets in neither DEF: {missing[:5]}")
untouched_changed = []
for name in sorted(set(start_nets) | set(result_nets)):
    if name in touched:
        continue
    if start_nets.get(name) != result_nets.get(name):
        untouched_changed.append(name)
if untouched_changed:
    fail(f"{len(untouched_changed)} untouched nets differ, first {untouched_changed[:5]}")
if [name for name in start["NETS"][2] if name not in touched] != [name for name in result["NETS"][2] if name not in touched]:
    fail("untouched nets are in another order")

start_length = Counter()
result_length = Counter()
rerouted = 0
for name in sorted(touched):
    before = routing(start_nets.get(name, []))
    after = routing(result_nets.get(name, []))
    if after and after != before:
        rerouted += 1
    start_length.update(lengths(before))
    result_length.update(lengths(after))
    upper_before = upper_elements(before, start_via_layers)
    upper_after = upper_elements(after, result_via_layers)
    if upper_before != upper_after:
        fail(f"touched net {name}: wiring on V5 or above changed ({len(upper_before)} elements before, "
             f"{len(upper_after)} after)")

# Upper layers of every net
# Untouched nets are equal as text, which covers their upper wiring, so this is a second count of the same.
upper_start = Counter()
upper_result = Counter()
for name, lines in start_nets.items():
    upper_start.update((name, text) for text in upper_elements(routing(lines), start_via_layers))
for name, lines in result_nets.items():
    upper_result.update((name, text) for text in upper_elements(routing(lines), result_via_layers))
if upper_start != upper_result:
    fail(f"wiring on V5 or above differs ({sum((upper_start - upper_result).values())} elements gone, "
         f"{sum((upper_result - upper_start).values())} new)")

dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(start_header)).group(1))
print(f"nets {len(result_nets)}, touched {len(touched)}, rerouted {rerouted}, untouched equal "
      f"{len(set(start_nets) - touched) - len(untouched_changed)}")
print(f"components {len(result_cells)} equal {len(result_cells) - len(changed)}, "
      f"specialnets {'equal' if start.get('SPECIALNETS') == result.get('SPECIALNETS') else 'DIFFERENT'}, "
      f"wiring elements on V5 or above {sum(upper_result.values())}, block vias added {len(added_vias)}")
print("touched nets' wire length by layer (um, start -> result, added):")
for layer in sorted(set(start_length) | set(result_length), key=level):
    before = start_length[layer] / dbu
    after = result_length[layer] / dbu
    print(f"  {layer:4} {before:9.1f} -> {after:9.1f}  {after - before:+9.1f}")
if failures:
    print(f"metal compare: {len(failures)} failures")
    sys.exit(1)
print("metal compare: PASS")
