# GDS of a routed level from its DEF, the kit cells' GDS and, at the top, the partition's own GDS.
# Run as: klayout -zz -r flow/stream.py -rd design=NAME -rd def_file=... -rd lef_files="..." -rd gds_files="..."
#         [-rd block_gds=...] -rd out_file=...

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The .lyt names its LEF relative to the DEF's folder, and a via whose LEF is not found is dropped with
# a warning only, so every LEF is given here by its full path.
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# Cells other than the vias keep only their name here, and take their layout from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for name in gds_files.split():  # noqa: F821
    layout.read(name)

# The partition's cells replace the empty ones of the same name. Our own vias that share a name with one
# of the partition's are renamed first, because the two can differ in their cut arrays.
block_gds = globals().get("block_gds", "")
if block_gds:
    block = pya.Layout()
    block.read(block_gds)
    block_names = {cell.name for cell in block.each_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name.startswith("VIA_") and cell.name in block_names:
            cell.name = design + "_" + cell.name  # noqa: F821
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(block_gds, block_options)

# the design's own tree only, without the kit's unused cells
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)  # noqa: F821

# Only the fake SRAMs and register files may stay empty, since the kit ships no layout for them.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)", cell.name):
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1
final.write(out_file)  # noqa: F821
print(f"[INFO] {out_file}: {final.cells()} cells, {errors} without layout")  # noqa: F821
sys.exit(1 if errors else 0)
