"""Stream the final DEF to GDS with the platform's layer map, cells as instances."""

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The layer map and reader settings come from the platform's technology. Its
# LEF paths are relative to the DEF's folder, so they are given in full here,
# or the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram7_128x64.lef",
        "fakeram7_256x32.lef",
    )
]

# Standard cells come from the kit's GDS. The memories have none, so they
# stay as their LEF views.
cell_layouts = []
for vt in ("L", "R", "SL"):
    cells = db.Layout()
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(cells)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "kembs_crs":
    sys.exit(f"gds: expected one top cell kembs_crs, found {[cell.name for cell in tops]}")

# Every standard cell must carry the kit's layout, not an empty abstract.
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != tops[0].cell_index()
    and not cell.name.startswith("fakeram")
    and cell.bbox().empty()
]
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, first {empty[0]}")

layout.write(gds_file)
print(f"gds: {gds_file}, {layout.cells()} cells")
