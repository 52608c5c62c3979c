import sys
import pya

tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# LEF gives sizes and orientations alone; every cell's shapes come from a GDS
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cells()[0]

# The DEF leaves each cell empty for a GDS to fill. A block that no LEF names
# FOREIGN comes in as a plain empty cell, which the merge would skip, so every
# empty cell is marked a ghost first. A cell that the DEF has already drawn, such
# as a via, keeps its own shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        cell.ghost_cell = True
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in cells.split():
    layout.read(name, merge)

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)[:20]))
    sys.exit(1)

# library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# no timestamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print("gds: %s, top cell %s, %d cells" % (output, top.name, layout.cells()))
