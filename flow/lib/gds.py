# =============================================================================
# gds.py : merge the routed DEF with the cell GDS
# =============================================================================
# klayout -zz -r flow/lib/gds.py -rd def=X.def -rd lefs="..." -rd gds_files="..." -rd map=asap7.lyt -rd out=X.gds -rd top=NAME

import os

import pya

technology = pya.Technology()
technology.load(map)
options = technology.load_layout_options
config = options.lefdef_config
# KLayout takes a relative LEF path from the DEF's folder, and a macro whose
# LEF it misses becomes an empty dummy: a mirrored block then lands below
# its place (the top's MX slices in run top_16). Every path is made absolute.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.top_cell()

# A cell that the DEF places but no LEF describes comes in empty
dummies = [cell.name for cell in layout.each_cell() if cell.name != top_cell.name and cell.bbox().empty()]
if dummies:
    raise RuntimeError("cells without a LEF macro: " + " ".join(sorted(dummies)[:10]))

# Replace every cell view with its GDS, fakeram excepted: the kit ships none
for path in gds_files.split():
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name != top_cell.name and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without GDS: " + " ".join(sorted(missing)[:10]))

# The kit ships no GDS for fakeram, and its LEF abstract is no layout: the
# M4 obstruction stands 24 nm from every pin, which the deck reads as M4
# spacing. The cell is written empty, as the platform's own flow does.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear_shapes()

for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.delete()
layout.write(out)
