# ============================================================================
# gds_merge.py: routed DEF and cell layouts merged into one GDS
# ============================================================================

import klayout.db as db

# Variables from the command line (-rd NAME=VALUE)
design = globals()["design"]
def_file = globals()["def_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = globals().get("allow_empty", "").split()
out_file = globals()["out_file"]

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# The LEF files are named in full, because the technology file gives them
# relative to a folder that the DEF does not stand in, and the vias would
# then be dropped with only a warning.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds_merge: no cell {design} in {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The abstracts of the LEF are cleared and the cells' own layouts read over
# them. Vias made by the DEF reader keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin shapes of the design are copied to the drawn metal of their layer, so
# that a level above finds metal under every pin even where no wire ends.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

empty = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if not any(cell.name == name for name in allow_empty):
        empty.append(cell.name)
# KLayout ends with status 0 on sys.exit, so a failure raises instead.
if empty:
    raise RuntimeError(f"gds_merge: {len(empty)} cells have no layout, first {empty[:5]}")

# Without dates the file repeats from build to build, so its sum does.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_file, options)
print(f"gds_merge: {design} written to {out_file}, {copied} pin shapes copied")
