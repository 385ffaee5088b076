import sys

import klayout.db as db

def_file, lef_list, gds_list, layer_map, top_name, output = sys.argv[1:7]
cell_gds = open(gds_list).read().split()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = open(lef_list).read().split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = layer_map

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells drawn from the LEF take their layout from the GDS files instead. A partition's
# GDS holds the kit's cells too, so a later file replaces a cell rather than adding to it.
library_cells = set()
for file in cell_gds:
    library = db.Layout()
    library.read(file)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for file in cell_gds:
    layout.read(file, replace)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
used = {merged.cell(index).name for index in merged.cell(top_name).each_child_cell()}
print("cells from GDS: %d, others: %s" % (len(used & library_cells), " ".join(sorted(used - library_cells)[:20])))
# no time stamps, so that a rebuild gives the same file and a sign-off run on it still holds
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(output, options)
