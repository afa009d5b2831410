# GDS merge of a routed layout

import sys

import klayout.db as db

# settings from the command line (klayout -rd NAME=VALUE)
design = top  # noqa: F821
def_file = layout_def  # noqa: F821
out_file = out  # noqa: F821
lef_files = lefs.split()  # noqa: F821
cell_files = cells.split()  # noqa: F821
empty_cells = allow_empty.split()  # noqa: F821

# Read the DEF with the kit's layer map and every LEF named by its full path, so that vias and
# pins come out whatever folder this runs from.
technology = db.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file} with {len(lef_files)} LEF files")

# empty the cells that came from LEF, keep the vias that the DEF made, and read the cells' GDS
main = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != main.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in cell_files:
    layout.read(name)
    print(f"gds: merged {name}")

# Draw each pin shape of the top cell on its metal's drawing layer too, since the top's wires
# end on the drawn metal of a block's pin.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        main.shapes(drawn).insert(main.shapes(index))
        copied += main.shapes(index).size()
print(f"gds: {copied} pin shapes drawn on their metal")

# keep only what the top cell uses, and stop on a cell that no GDS filled
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(main)
missing = []
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design and not any(cell.name.startswith(prefix) for prefix in empty_cells):
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print(f"gds: wrote {out_file}")
