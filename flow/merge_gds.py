# ------------------------------------------------------------------------------
# merge_gds.py : final DEF and cell layouts into one GDS
# ------------------------------------------------------------------------------
#
# klayout -zz -r flow/merge_gds.py -rd def_file=F.def -rd out=F.gds -rd tech=F.lyt
#         -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"

import os
import re
import sys

import pya

params = dict(globals())
lef_files = params["lefs"].split()
gds_files = params["gds"].split()

technology = pya.Technology()
technology.load(params["tech"])
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(params["tech"]), "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(params["def_file"], options)
top = layout.top_cell()

macros = set()
for path in lef_files:
    with open(path) as handle:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
needed = {layout.cell(index).name for index in top.called_cells()} & macros

# Cell layouts replace the abstracts that the DEF reader made from the LEF.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()} & needed
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(needed - found)
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing[:10])}")

layout.write(params["out"])
print(f"merge_gds: {len(needed)} cell layouts under {top.name}, written to {params['out']}")
