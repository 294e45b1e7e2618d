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
    fail("gds_merge: expected one top cell, found %d" % len(top))

# ----------------------------------------------------------------------------
# One definition of each standard cell
# ----------------------------------------------------------------------------
# The lane's GDS carries its own copy of every standard cell that it uses,
# which the reader keeps beside the platform's under a new name (NAME$1).
# A copy that matches its original shape for shape and label for label is
# replaced by it. Any other copy stops the merge.
def contents(cell):
    result = {}
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        region = pya.Region(shapes)
        texts = sorted((text.string, text.x, text.y) for text in pya.Texts(shapes).each())
        result[layer] = (region, texts)
    return result


def same(copy, original):
    first = contents(copy)
    second = contents(original)
    if first.keys() != second.keys() or copy.child_cells() or original.child_cells():
        return False
    for layer, (region, texts) in first.items():
        other_region, other_texts = second[layer]
        if not (region ^ other_region).is_empty() or texts != other_texts:
            return False
    return True


copies = []
for cell in layout.each_cell():
    name, mark, number = cell.name.rpartition("$")
    if mark and number.isdigit() and layout.has_cell(name):
        copies.append((cell.cell_index(), layout.cell(name).cell_index()))

differ = []
for copy_index, original_index in copies:
    copy = layout.cell(copy_index)
    original = layout.cell(original_index)
    if not same(copy, original):
        differ.append(copy.name)
        continue
    for parent_index in list(copy.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in [each for each in parent.each_inst() if each.cell_index == copy_index]:
            instance.cell_index = original_index
if differ:
    fail("gds_merge: lane copies differ from the platform's cells: " + " ".join(sorted(differ)[:20]))
for copy_index, original_index in copies:
    layout.delete_cell(copy_index)

renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    fail("gds_merge: renamed cells left: " + " ".join(sorted(renamed)[:20]))

# Every lane keeps the instances that its own GDS gives it, by cell name
library = pya.Layout()
library.read(os.path.abspath(lane_gds))


def children(cell, owner):
    counts = {}
    for instance in cell.each_inst():
        name = owner.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


for lane in library.top_cells():
    merged = layout.cell(lane.name)
    if merged is None or children(merged, layout) != children(lane, library):
        fail("gds_merge: %s does not hold the instances of its own GDS" % lane.name)
print("gds_merge: %d lane copies of standard cells replaced by the platform's cells" % len(copies))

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
print("gds_merge: wrote %s, top cell %s, %d cells" % (gds_file, top[0].name, sum(1 for cell in layout.each_cell())))
