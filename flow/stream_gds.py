import sys

import klayout.db as db


def stop(message):
    # KLayout drops the text of sys.exit(message) and exits with 0, so print it and exit with 1.
    print(message)
    sys.exit(1)


# INPUTS
# Run as klayout -zz -r flow/stream_gds.py -rd def=... -rd out=... -rd tech=LYT -rd lefs='...' -rd gds='...'
# -rd top=NAME -rd abstract='MACRO ...'. KLayout hands the -rd values in as globals.
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = lefs.split()
gds_files = gds.split()
abstract_cells = globals().get("abstract", "").split()

# READER OPTIONS
# The LEF files are given with their full paths: the platform's .lyt lists them
# relative to the DEF's folder, and a DEF streamed from elsewhere would then
# lose its signal vias with only a warning. Every macro is drawn from its LEF
# first; the kit's cells are then replaced by their layout below.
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
    stop(f"the DEF's top cell is {top_cell.name}, not {top}")

# CELL LAYOUTS
# Each cell that a GDS file holds takes that layout in place of its LEF view.
drawn = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        stop(f"{path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
    for source in library.each_cell():
        if source.name in drawn or not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        drawn.add(source.name)

# CHECKS
# The kit has no layout for the RAM, so it keeps its LEF view: outline, pins
# and labels. Every other cell that the top places must have come from a GDS
# file, and no cell may be empty.
faults = []
# The reader draws each via of the DEF as a cell of its own, named VIA_*.
placed = {layout.cell(index).name for index in top_cell.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}
for name in sorted(placed - drawn - set(abstract_cells)):
    faults.append(f"{name} is in no GDS file")
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        faults.append(f"{cell.name} is empty")
for name in abstract_cells:
    if name not in placed:
        faults.append(f"{name} is not placed")
        continue
    cell = layout.cell(name)
    pins = sum(cell.shapes(index).size() for index in layout.layer_indexes() if layout.get_info(index).datatype == 251)
    if pins == 0:
        faults.append(f"{name} has no pin shapes")
    print(f"{name}: {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um, {pins} pin shapes, drawn from its LEF")
if faults:
    stop("GDS not written:\n" + "\n".join(faults[:20]))

# OUTPUT
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(out_file, options)
instances = sum(1 for _ in top_cell.each_inst())
print(f"wrote {out_file}: top cell {top_cell.name}, {instances} instances of {len(placed)} cells, {len(drawn)} cells from GDS")
