import os
import sys

import klayout.db as db

# INPUTS
# KLayout hands -rd values in as globals.
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_gds_files = gds.split()
block_gds_files = blocks.split()

# THE TOP FROM ITS DEF
# The LEF files are given with their full paths, since the platform's .lyt
# lists them relative to the DEF's folder and a DEF from elsewhere would lose
# its signal vias, or a block its view. Every placed cell is first drawn from
# its LEF.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.top_cell()
if top_cell.name != top:
    sys.exit(f"the DEF's top cell is {top_cell.name}, not {top}")
placed = {layout.cell(index).name for index in top_cell.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}


def read_gds(path):
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
    return library


def copy_shapes(source_layout, source, target):
    for index in source_layout.layer_indexes():
        shapes = source.shapes(index)
        if shapes.size() > 0:
            target.shapes(layout.layer(source_layout.get_info(index))).insert(shapes)


# CELL LAYOUTS
# Each kit cell that the top places takes its layout in place of its LEF view.
drawn = set()
for path in cell_gds_files:
    library = read_gds(path)
    for source in library.each_cell():
        if source.name in drawn or not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        target.clear()
        copy_shapes(library, source, target)
        drawn.add(source.name)

# BLOCK LAYOUTS
# A block's GDS holds the block's cell and the cells it places. Its kit cells
# and vias are the ones the top has already, so they are looked up by name
# and placed once; a copy of the tree would give every kit cell a second,
# renamed layout. A cell of the block that the top has under the same name
# but with another outline keeps its own layout under a new name.
imported = {}


def import_cell(library, source, block):
    if source.cell_index() in imported:
        return imported[source.cell_index()]
    name = source.name
    reused = layout.has_cell(name) and (name in drawn or name.startswith("VIA_") or name == "fakeram7_64x256")
    if reused and name.startswith("VIA_") and layout.cell(name).bbox() != source.bbox():
        name = f"{name}_{block}"
        reused = False
    if reused:
        index = layout.cell(name).cell_index()
    else:
        target = layout.cell(name) if layout.has_cell(name) else layout.create_cell(name)
        target.clear()
        copy_shapes(library, source, target)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = import_cell(library, instance.cell, block)
            target.insert(array)
        drawn.add(name)
        index = target.cell_index()
    imported[source.cell_index()] = index
    return index


for path in block_gds_files:
    library = read_gds(path)
    block_tops = library.top_cells()
    if len(block_tops) != 1 or block_tops[0].name not in placed:
        sys.exit(f"{path} has the top cells {[cell.name for cell in block_tops]}, none of which the top places")
    block = block_tops[0].name
    imported.clear()
    layout.start_changes()
    import_cell(library, block_tops[0], block)
    layout.end_changes()
    instances = sum(1 for _ in layout.cell(block).each_inst())
    print(f"{block}: {instances} instances from {path}")

# CHECKS
# Every placed cell comes from a GDS file, and none is empty. A cell with a
# '$' in its name would be a second layout of one cell.
faults = []
for name in sorted(placed - drawn):
    faults.append(f"{name} is in no GDS file")
for cell in layout.each_cell():
    if "$" in cell.name:
        faults.append(f"{cell.name} is a second layout of a cell")
for index in top_cell.each_child_cell():
    if layout.cell(index).is_empty():
        faults.append(f"{layout.cell(index).name} is empty")
if faults:
    print("GDS not written:\n" + "\n".join(faults[:20]))
    sys.exit(1)

# OUTPUT
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(out_file, options)
print(f"wrote {out_file}: top cell {top_cell.name}, {layout.cells()} cells, "
      f"{sum(1 for _ in top_cell.each_inst())} instances in the top")
