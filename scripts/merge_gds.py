# ----------------------------------------------------------------------------
# merge_gds.py : stream a routed DEF with its cells' GDS
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r merge_gds.py -rd platform=DIR -rd def=FILE -rd top=NAME
#         -rd out=FILE [-rd blocks="GDS ..."]
import glob
import os
import sys

import pya

platform = globals()["platform"]
lef_names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
block_gds = globals().get("blocks", "").split()
for gds in block_gds:
    lef_files.append(os.path.abspath(os.path.splitext(gds)[0] + ".lef"))

# LEF paths are absolute, so that no via is lost to a path that counts from
# the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(globals()["top"]).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag) for tag in ("R", "L", "SL")]
for path in cell_gds + block_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(globals()["top"]).copy_tree(layout.cell(globals()["top"]))

# Memories of the kit have no layout and stay black boxes; any other empty
# cell is an error.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        print("merge_gds: cell %s has no layout" % cell.name)
        errors += 1
merged.write(globals()["out"])
print("merge_gds: wrote %s, %d cells without layout" % (globals()["out"], errors))
sys.exit(1 if errors else 0)
