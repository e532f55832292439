# Slice GDS

import fnmatch
import sys

import klayout.db as db

# Read the routed DEF with the platform's layer map
# The LEF paths of the technology file count from the DEF's folder, so every LEF is given here in full.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Empty every cell but the top and the vias, so that the kit's GDS fills them
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the cells' own GDS by name
for file in cell_gds.split():
    layout.read(file)
    print(f"gds: merged {file}")

# Keep the top and what it instantiates, the cells as instances
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# Stop on a cell left without layout, unless it is a macro that has none
patterns = allow_empty.split()
missing = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in patterns):
        print(f"gds: {cell.name} has no layout and stays an empty cell")
    else:
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

result.write(gds_file)
print(f"gds: wrote {gds_file}, {result.cells()} cells")
