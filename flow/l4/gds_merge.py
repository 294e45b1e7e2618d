# ============================================================================
# gds_merge.py : four-lane top streamed to GDS, lanes merged
# ============================================================================
# Run in KLayout:
#   klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd platform=DIR \
#       -rd lane_lef=LEF -rd lane_gds=GDS -r flow/l4/gds_merge.py
# The DEF reader takes its layer map from the platform's technology file, and
# each standard cell's layout from the platform's GDS. The lanes' layout
# comes from their own GDS. The SRAM macros have no layout in the platform,
# so they stay empty cells with their outlines.

import glob
import os
import sys

import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given in full, because the technology file's own paths count
# from the DEF's folder and the vias would be lost without a warning. The
# lanes' views are named from the project's root.
lef_dir = os.path.join(platform, "lef")
config = options.lefdef_config
config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_64x256.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
    os.path.abspath(lane_lef),
]
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + [os.path.abspath(lane_gds)]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit("gds_merge: expected one top cell, found %d" % len(top))

# Every cell but the SRAM macros must have come with a layout
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top[0].cell_index()
         and not cell.name.startswith("fake")]
if empty:
    sys.exit("gds_merge: cells without layout: " + " ".join(sorted(empty)[:20]))

layout.write(gds_file)
print("gds_merge: wrote %s, top cell %s, %d cells" % (gds_file, top[0].name, layout.cells()))
