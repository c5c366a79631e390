# ==========================================================================
# stream.py   DEF to GDS with the kit's cell layouts
# ==========================================================================
# klayout -zz -r flow/common/stream.py -rd def_file=.. -rd gds_file=..
#   -rd top=.. -rd lefs=".." -rd cell_gds=".." -rd empty_cells=".."

import os
import re
import sys

import pya

# ==========================================================================
# DEF with the platform's layer map
# ==========================================================================
# The LEF files are given by absolute path, because the technology file
# would look for them beside the DEF.
technology = pya.Technology()
technology.load(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# ==========================================================================
# Cell layouts
# ==========================================================================
# Every cell but the top and the vias loses its LEF abstract and takes its
# drawn layout from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds.split():
    layout.read(gds)

# ==========================================================================
# Top cell alone
# ==========================================================================
# The kit's GDS files bring every library cell, so only the top's tree is
# kept.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Only the SRAM may stay empty: the kit has no layout for it, so sign-off
# takes it as its LEF pins.
allowed = re.compile(empty_cells) if empty_cells else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

# Without time stamps the same DEF always gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds_file, options)
print(f"stream: wrote {gds_file}, {result.cells()} cells")
