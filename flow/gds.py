# GDS stream
# Run as klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=DEF -rd out=GDS
# -rd lefs="..." -rd gds_files="...". The LEF and map paths are given whole, because the
# kit's technology file would look for them beside the DEF and drop every via unread.
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

# Read the routed DEF with the kit's layer map
technology = pya.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
print("gds: read", def_file)

# Empty the cells that the DEF drew from their LEF views, keeping its vias
# Emptied cells are marked as ghosts, so that the first GDS that holds one fills it and a
# later one (a partition's GDS carries the kit cells too) adds nothing to it
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Fill them from the GDS files, in the order given
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in gds_files.split():
    layout.read(name, merge)
    print("gds: merged", name)

# Copy the design's own tree into a clean layout
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# Check that every placed cell has a layout and that the vias came through
# Some cells inside the SRAMs' own GDS are empty by design, so only the DEF's cells count
errors = 0
vias = 0
placed = final.cell(design)
for index in placed.each_child_cell():
    cell = final.cell(index)
    if cell.name.startswith("VIA_"):
        vias += 1
    elif cell.is_empty():
        print("gds: ERROR cell", cell.name, "has no layout")
        errors += 1
if vias == 0:
    print("gds: ERROR no via cells, so the LEF vias were not read")
    errors += 1

# Write without dates, so that a rebuild gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out, save_options)
print("gds: wrote", out, "with", final.cells(), "cells,", vias, "vias and", errors, "errors")
sys.exit(1 if errors else 0)
