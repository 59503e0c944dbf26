# ===========================================================================
# gds.py : top GDS with the cells' and the lanes' layouts merged
# ===========================================================================
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["TOP_GDS_DEF"]
gds_file = os.environ["TOP_GDS"]
lane_lef = os.environ["TOP_LANE_LEF"]
lane_gds = os.environ.get("TOP_LANE_GDS", "")
allow_empty = re.compile(os.environ.get("TOP_GDS_ALLOW_EMPTY", "fake.*"))

lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    os.path.abspath(lane_lef),
]
cell_gds_files = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# ---------------------------------------------------------------------------
# Read DEF
# ---------------------------------------------------------------------------
# The technology file names its LEFs relative to a flow folder, so they are given here with full paths.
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
    if cell.cell_index() == top.cell_index() or cell.name == "vsu_lane":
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
# Merge the lane's layout
# ---------------------------------------------------------------------------
# The lane's GDS holds the kit's cells too, and via cells whose names may match the top's with other
# shapes. Its tree is copied cell by cell: kit cells join the top's cells of the same name, and the
# lane's own cells are copied under a prefix where the name is taken.
def lane_cell(source, copies):
    if source.cell_index() in copies:
        return copies[source.cell_index()]
    name = source.name
    kit = library.cell(name)
    if kit is not None or allow_empty.fullmatch(name):
        if not layout.has_cell(name):
            target = layout.create_cell(name)
            if kit is not None:
                target.copy_tree(kit)
        index = layout.cell(name).cell_index()
    else:
        if source.cell_index() == lane_source.top_cell().cell_index():
            target = layout.cell("vsu_lane")
            target.clear()
        else:
            target = layout.create_cell(name if not layout.has_cell(name) else f"vsu_lane_{name}")
        for layer in lane_source.layer_indexes():
            target.shapes(layout.layer(lane_source.get_info(layer))).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = lane_cell(lane_source.cell(instance.cell_index), copies)
            target.insert(array)
        index = target.cell_index()
    copies[source.cell_index()] = index
    return index


if lane_gds and os.path.exists(lane_gds):
    lane_source = pya.Layout()
    lane_source.read(lane_gds)
    lane_cell(lane_source.top_cell(), {})
    print(f"gds: vsu_lane takes the layout of {lane_gds}")
else:
    print(f"gds: no lane layout at '{lane_gds}', so the lane cell holds its LEF view only")

# ---------------------------------------------------------------------------
# Write
# ---------------------------------------------------------------------------
# Without timestamps, so that a rebuild gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {gds_file}, top cell {top.name}, {layout.cells()} cells")
