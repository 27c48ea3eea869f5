# ----------------------------------------------------------------------
# merge_gds.py: GDS of a routed DEF with the kit's cells
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", action="append", default=[], help="LEF of a block or macro")
parser.add_argument("--gds", action="append", default=[], help="GDS of a block")
parser.add_argument("--allow-empty", default=None, help="cells that may have no layout")
arguments = parser.parse_args()
def_file, gds_file = arguments.def_file, arguments.gds_file
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ======================================================================
# Reader settings
# ======================================================================

# The kit's technology gives the layer map. Its LEF path counts from the
# stock flow's folder, so the LEFs are named here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef  = options.lefdef_config

lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.abspath(path) for path in arguments.lef]

# Cells from the kit's GDS, never from LEF
cell_layouts = []
for vt in ("R", "L", "SL"):
    cells = db.Layout()
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(cells)
for path in arguments.gds:
    cells = db.Layout()
    cells.read(path)
    cell_layouts.append(cells)
lefdef.macro_layouts         = cell_layouts
lefdef.macro_resolution_mode = 2
options.lefdef_config        = lefdef

# ======================================================================
# Merge
# ======================================================================

# Layout read with its cells
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells the kit's GDS lacks
drawn = set()
for cells in cell_layouts:
    drawn.update(cell.name for cell in cells.each_cell())
missing = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if not layout.cell(index).name.startswith("VIA") and layout.cell(index).name not in drawn
    and layout.cell(index).is_empty()
)
# The register files have no layout in the kit, only an abstract
if arguments.allow_empty:
    allowed = [name for name in missing if re.fullmatch(arguments.allow_empty, name)]
    for name in allowed:
        print(f"merge_gds: {name} has no layout, allowed")
    missing = [name for name in missing if name not in allowed]
if missing:
    sys.exit(f"merge_gds: no GDS for {len(missing)} cells, first {missing[0]}")

layout.write(gds_file)
print(f"merge_gds: {gds_file}, top {top.name}, {len(top.called_cells())} cells, "
      f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")
