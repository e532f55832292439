# Top GDS
#
# Run with: klayout -zz -r flow/top/gds.py -rd def_file=D -rd gds_file=G -rd lyt=T -rd lefs="L..."
#   -rd cell_gds="G..." -rd block_gds="G..." -rd allow_empty="PATTERN..." -rd top=NAME

import fnmatch
import os
import sys

import klayout.db as db

# Read the routed DEF with the platform's layer map
# The LEF paths of the technology file count from the DEF's folder, so every LEF is given here in full.
# Stop on a LEF that the reader would look for in the wrong folder, or that is missing. Without
# the slice abstract the reader makes a dummy macro and mirrored copies land a slice height off.
for lef in lefs.split():
    if not os.path.isabs(lef) or not os.path.isfile(lef):
        print(f"gds: LEF {lef} must be an existing file given by its full path")
        sys.exit(1)

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Empty every cell but the top and the vias, so that the layouts below fill them
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()

# Read each hardened block's own GDS into its empty cell
# Cells of the same name take the block's layout. Via cells of one name have the same geometry in both
# layouts, so their shapes only repeat.
for file in block_gds.split():
    layout.read(file)
    print(f"gds: merged {file}")

# Fill the standard cells that are still empty from the kit's GDS
for file in cell_gds.split():
    cells = db.Layout()
    cells.read(file)
    layers = db.LayerMapping()
    layers.create_full(layout, cells)
    filled = 0
    for cell in layout.each_cell():
        source = cells.cell(cell.name)
        if source is not None and cell.is_empty() and cell.cell_index() != top_index:
            for source_layer, layer in layers.table().items():
                cell.shapes(layer).insert(source.shapes(source_layer))
            filled += 1
    print(f"gds: filled {filled} cells from {file}")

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
