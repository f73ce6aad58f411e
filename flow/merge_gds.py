import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1         # LEF geometry although the SRAM LEFs name a FOREIGN cell
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Standard cells take the kit's layouts. Vias and the black boxes keep what the DEF and LEF gave them.
boxes = set(black_boxes.split(","))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name not in boxes and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files.split(","):
    layout.read(path)

# A cell left empty would be a hole in the GDS, a black box without its pins too.
used = set(top.called_cells()) | {top.cell_index()}
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
if empty:
    print(f"MERGE cells without a layout: {' '.join(empty[:20])}")
    sys.exit(1)

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"MERGE wrote {gds_file}: top cell {top.name}, {len(used) - 1} cells below it")
