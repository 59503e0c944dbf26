# ===========================================================================
# gds.py : lane GDS from DEF with the cells' layouts merged
# ===========================================================================
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["LANE_GDS_DEF"]
gds_file = os.environ["LANE_GDS"]
allow_empty = re.compile(os.environ.get("LANE_GDS_ALLOW_EMPTY", "fake.*"))

lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
]
cell_gds_files = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
]

# ---------------------------------------------------------------------------
# Read DEF
# ---------------------------------------------------------------------------
# The technology's LEF paths are relative to a flow folder, so they are
# replaced by absolute ones here.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------------------
# Merge cell layouts
# ---------------------------------------------------------------------------
# Each cell that the DEF placed takes the drawn layout of the same name.
library = pya.Layout()
for path in cell_gds_files:
    library.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif allow_empty.fullmatch(cell.name):
        cell.clear()
        print(f"gds: {cell.name} has no layout and stays empty")
    elif cell.is_empty():
        missing.append(cell.name)

# Via cells come from the DEF with their shapes, so only empty cells count.
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# ---------------------------------------------------------------------------
# Write
# ---------------------------------------------------------------------------
# No time stamps, so that the same DEF always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {gds_file}, top cell {top.name}, {layout.cells()} cells")
