import glob
import os
import sys

import pya

# KLayout passes def, gds and platform with -rd.
platform = globals()["platform"]
def_path = globals()["def"]
gds_path = globals()["gds"]
top_name = "magpie_tsu"

# READ THE ROUTED DEF
# LEF paths are given whole: the technology file's own paths count from the DEF's folder, and a stream from
# elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, name)
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_64x28.lef")
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_path}")

# CELL LAYOUTS
# The kit's cells made from LEF are emptied and filled from its GDS. Vias stay as the DEF drew them.
for cell in layout.each_cell():
    if "_ASAP7_75t_" in cell.name:
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")

# PINS
# Pin shapes come in on the pin datatype (251): a copy on the drawn datatype makes them metal for the
# rule deck too.
for level in range(1, 10):
    number = 19 if level == 1 else 20 if level == 2 else 10 * level
    pins = layout.find_layer(number, 251)
    if pins is None:
        continue
    drawn = layout.layer(number, 0)
    top.shapes(drawn).insert(pya.Region(top.shapes(pins)))

# OUTLINE
# The DEF's die is the bounding rectangle, and its hard blockage over the upper-right corner is the notch. The
# die area is drawn as the L, and the placement blockages, which no mask uses, are left out, so that the
# notch holds no shape of any layer for the parent's merge.
die_layer = layout.find_layer(235, 0)
blockage_layer = next((index for index in layout.layer_indexes()
                       if layout.get_info(index).name == "PLACEMENT_BLK"), None)
if die_layer is None or blockage_layer is None:
    sys.exit("no die area or placement blockage layer in the DEF")
die = top.bbox()
corner = [box for box in (shape.bbox() for shape in top.shapes(blockage_layer).each())
          if box.right == die.right and box.top == die.top]
if len(corner) != 1:
    sys.exit(f"{len(corner)} blockages reach the die's upper-right corner, one expected")
outline = pya.Region(die) - pya.Region(corner[0])
top.shapes(die_layer).clear()
top.shapes(die_layer).insert(outline)
top.shapes(blockage_layer).clear()
print(f"notch {corner[0]}, die area drawn as {outline.count()} polygon")

# WRITE THE TOP ALONE
# Cells that came with the kit's files but are not used are left out.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
result.write(gds_path)
print(f"wrote {gds_path}: {sum(1 for _ in result.each_cell())} cells")
