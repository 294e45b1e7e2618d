# ============================================================================
# gds_merge.py : final DEF streamed to GDS with the platform's cells
# ============================================================================
# Run in KLayout:
#   klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd platform=DIR -r flow/gds_merge.py
# The DEF reader takes its layer map from the platform's technology file, and
# each standard cell's layout from the platform's GDS. The SRAM macros have
# no layout in the platform, so they stay empty cells with their outlines.

import glob
import os

import pya


# KLayout leaves a script stopped by SystemExit with status 0 and drops
# its message, so a failure prints the message and ends with status 1.
def fail(message):
    print(message, flush=True)
    os._exit(1)


technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given in full, because the technology file's own paths count
# from the DEF's folder and the vias would be lost without a warning.
lef_dir = os.path.join(platform, "lef")
config = options.lefdef_config
config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_64x256.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
]
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    fail("gds_merge: expected one top cell, found %d" % len(top))

# Every cell but the SRAM macros must have come with a layout
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top[0].cell_index()
         and not cell.name.startswith("fake")]
if empty:
    fail("gds_merge: cells without layout: " + " ".join(sorted(empty)[:20]))

# Without the write time in the library and cell headers, a GDS of the same
# layout is the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("gds_merge: wrote %s, top cell %s, %d cells" % (gds_file, top[0].name, layout.cells()))
