import pya

# LAYOUT FROM DEF
# The LEFs are given with whole paths, so the vias resolve wherever the DEF
# lies. Layer numbers come from the kit's technology file.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# Cell outlines from the LEF are cleared and the kit's layouts read in by
# name. Vias made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design)
streamed_top.copy_tree(top)

# The banks have no layout in the kit, so they stay empty cells, black boxes
# with their LEF abstract. Any other empty cell is an error.
missing = []
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in empty_allowed.split():
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)))
orphans = [c.name for c in streamed.each_cell() if c.name != design and c.parent_cells() == 0]
if orphans:
    raise RuntimeError("orphan cells: " + " ".join(orphans))

# No time stamps, so that the same DEF always streams to the same bytes and a GDS
# that sign-off has judged stays the same when make writes it again
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(gds_file, save_options)
print("wrote %s, %d cells" % (gds_file, streamed.cells()))
