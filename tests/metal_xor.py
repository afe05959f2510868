# GDS of a metal route against its start: only M1 to M5 and V1 to V4 may differ.
# klayout -zz -rd start=START.gds -rd result=RESULT.gds -r metal_xor.py
import sys

import pya

# GDS layers of the platform's map: M1 19, V1 21, M2 20, V2 25, M3 30, V3 35, M4 40, V4 45, M5 50
lower = {19, 20, 21, 25, 30, 35, 40, 45, 50}

layouts = []
for file_name in (start, result):
    layout = pya.Layout()
    layout.read(file_name)
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

failures = 0
for layer, datatype in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    allowed = layer in lower
    area = difference.area() * layouts[0].dbu ** 2
    print(f"{'differs' if allowed else 'FAIL'} {layer}/{datatype}: {difference.count()} polygons, {area:.3f} um2")
    if not allowed:
        failures += 1

print(f"metal xor: {'PASS' if failures == 0 else f'{failures} layers outside M1 to M5 and V1 to V4 differ'}")
sys.exit(1 if failures else 0)
