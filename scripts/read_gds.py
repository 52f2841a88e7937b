# ==============================================================================
#  read_gds.py : pcr hand-off GDS read back against its abstract
# ==============================================================================

# Run as: klayout -zz -r scripts/read_gds.py -rd gds=GDS -rd lef=LEF

import re
import sys
from collections import Counter

import pya

SRAMS = {"sky130_sram_1kbyte_1rw1r_32x256_8": 4, "sky130_sram_1kbyte_1rw1r_8x1024_8": 4}

# sky130 layer numbers of the pin metals: drawing 20, pin 16, label 5
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

faults = []

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------

with open(lef) as channel:
    text = channel.read()
width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
pins = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    pins[name] = sorted(set(re.findall(r"LAYER (met\d) ;", body)))

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["pcr"]:
    faults.append(f"top cells {tops}, not pcr alone")
top = layout.cell("pcr")
box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    faults.append(f"outline {box} differs from the LEF's {width} x {height}")

empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    faults.append(f"{len(empty)} cells without layout, such as {empty[0]}")

placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
for name, count in SRAMS.items():
    if placed[name] != count:
        faults.append(f"{placed[name]} instances of {name}, not {count}")
fill = sum(count for name, count in placed.items() if re.search(r"__fill_\d+$", name))
taps = sum(count for name, count in placed.items() if name.endswith("__tapvpwrvgnd_1"))
if not fill:
    faults.append("no fill cells")
if not taps:
    faults.append("no tap cells")

# Every pin of the abstract has a label on the layer that the LEF gives,
# over a pin shape that the drawing layer covers, so that the top level's
# wires meet metal there.
labelled = set()
uncovered = 0
for metal, number in METALS.items():
    label_layer = layout.find_layer(number, 5)
    pin_layer = layout.find_layer(number, 16)
    drawing_layer = layout.find_layer(number, 20)
    if label_layer is None or pin_layer is None:
        continue
    pin_shapes = pya.Region(top.shapes(pin_layer))
    for shape in top.shapes(pin_layer).each():
        drawn = pya.Region()
        if drawing_layer is not None:
            shapes = top.begin_shapes_rec_touching(drawing_layer, shape.bbox())
            shapes.max_depth = 0
            drawn = pya.Region(shapes)
        if not (pya.Region(shape.polygon) - drawn).is_empty():
            uncovered += 1
    for shape in top.shapes(label_layer).each():
        if not shape.is_text():
            continue
        name = shape.text_string
        if name not in pins or metal not in pins[name]:
            continue
        point = shape.text_trans.disp
        if pin_shapes.interacting(pya.Region(pya.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))).is_empty():
            faults.append(f"label {name} on {metal} lies on no pin shape")
            continue
        labelled.add(name)
missing = sorted(set(pins) - labelled)
if missing:
    faults.append(f"{len(missing)} pins of the abstract without a label on their layer, such as {missing[0]}")
if uncovered:
    faults.append(f"{uncovered} pin shapes not covered by drawn metal")

print(f"read gds: top pcr, {box.width():.3f} x {box.height():.3f} um as the LEF; "
      f"{layout.cells()} cells, none empty; SRAMs {', '.join(f'{placed[name]} {name}' for name in SRAMS)}; "
      f"{fill} fill and {taps} tap cells")
print(f"read gds: {len(labelled)} of {len(pins)} pins of the abstract labelled on their layers, over drawn pin shapes")
for fault in faults:
    print(f"read gds: FAIL {fault}")
print(f"read gds: {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
