import glob
import os
import re

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*_c2_bm_bist.lef")))
cell_layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + sorted(
    glob.glob(os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_*_c2_bm_bist.gds")))

# design from the def
# the lef files are given by absolute path, so the vias do not depend on where the def lies
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"gds: no cell {top} in {def_file}")

# cell outlines give way to the kit's layouts
masters = set()
for lef in lef_files:
    with open(lef) as file:
        masters.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.M))
library_cells = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in design.called_cells()}
missing = sorted(name for name in used & masters if name not in library_cells)
if missing:
    raise RuntimeError(f"gds: no layout for {', '.join(missing)}")
for name in used & masters:
    layout.cell(name).clear()
for path in cell_layouts:
    layout.read(path)

# pins on the drawing layers
# the kit's pin rule wants every pin shape (datatype 2) covered by drawn metal (datatype 0)
pins = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    pin_layer = layout.find_layer(info)
    drawn_layer = layout.layer(info.layer, 0)
    for shape in design.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            design.shapes(drawn_layer).insert(shape)
            pins += 1

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(design.cell_index())
layout.write(gds_file, save)
print(f"gds: {top} with {len(used & masters)} cell layouts and {pins} pin shapes written to {gds_file}")
