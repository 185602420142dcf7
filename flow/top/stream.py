import os
import sys

import pya

design = "osd_top"
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# LEF AND DEF
# The technology file's LEF paths count from the DEF's folder, so every LEF is
# named here with its full path, or the signal vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_2048x39.lef"),
    os.path.join(lef_dir, "fakeram_256x128.lef"),
    os.path.join(lef_dir, "fakeram7_256x32.lef"),
    partition_lef,
]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The cells keep only their names. Vias from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
# The partition comes first with its own cells. The kit's cells then replace
# every cell of the same name, so that no cell holds two copies of its shapes.
layout.read(partition_gds)
kit = pya.LoadLayoutOptions()
kit.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(gds_dir, name), kit)

# PARTITION PLACES
# A DEF location is the lower-left corner of the placed outline. The reader
# takes the partition's LEF as a foreign cell without extent, so a mirrored
# partition comes out shifted by its width. Each one is moved onto its
# location now that the cell has its layout.
partition = layout.cell("osd_part")
moved = 0
for instance in top.each_inst():
    if instance.cell_index != partition.cell_index():
        continue
    trans = instance.dcplx_trans
    box = instance.dbbox()
    shift = pya.DVector(trans.disp.x - box.left, trans.disp.y - box.bottom)
    if shift.length() > 0:
        instance.transform(pya.DCplxTrans(shift))
        moved += 1
print("partitions moved onto their DEF locations: %d" % moved)

# TOP TREE
# The SRAMs have no layout in the kit and stay empty, as black boxes.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print("[ERROR] cell %s has no layout" % cell.name)
        errors += 1
result.write(gds_file)
print("%s: %d cells, %d without layout" % (gds_file, result.cells(), errors))
sys.exit(1 if errors else 0)
