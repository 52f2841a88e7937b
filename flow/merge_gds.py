# ==============================================================================
#  merge_gds.py : pcr GDS from the final DEF and cell layouts
# ==============================================================================

# Run as: klayout -zz -r flow/merge_gds.py -rd tech=LYT -rd lefs="..." -rd def_file=DEF
#         -rd cells="..." -rd top=NAME -rd out=GDS

import os
import sys

import pya

# ------------------------------------------------------------------------------
#  DEF with its LEFs
# ------------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, which
# loses every via of a DEF read from elsewhere, so the LEFs are named here
# with their full paths.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# ------------------------------------------------------------------------------
#  Cell layouts
# ------------------------------------------------------------------------------

# LEF views of the cells are cleared and replaced by their layouts; the vias
# that the DEF reader makes stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

faults = []
for cell in merged.each_cell():
    if cell.name != top and cell.is_empty():
        faults.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is placed nowhere")

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# Pin shapes stand on datatype 16 only; a copy on the drawing datatype 20
# lets the top level's wires and the rule deck see them as metal.
top_merged = merged.cell(top)
for layer_number in (67, 68, 69, 70, 71, 72):
    pin = merged.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = merged.layer(layer_number, 20)
    top_merged.shapes(drawing).insert(top_merged.shapes(pin))

merged.write(out)
for fault in faults:
    print(f"merge_gds: {fault}")
print(f"merge_gds: wrote {out} with {merged.cells()} cells")
sys.exit(1 if faults else 0)
