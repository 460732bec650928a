import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
def_file, start_file, picture = layout, start, picture

# cells, macros and pins, without the supply grid
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(sram, macro + ".lef") for macro in macros]
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_cell_outlines = True

view = lay.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# each cell that the start database lacks, fill aside, is marked by a 16 um square on a layer
# of its own, since the cells themselves are a few um wide on a 3 mm die
def placed_cells(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {name.replace("\\", ""): (int(x) / units, int(y) / units) for name, x, y in
            re.findall(r"- (\S+) \S+ [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components)}

cells = placed_cells(def_file)
start_cells = placed_cells(start_file)
if len(start_cells) < 1000:
    raise RuntimeError(f"eco picture: only {len(start_cells)} placed cells read from {start_file}")
new_cells = {name: place for name, place in cells.items() if name not in start_cells and not name.startswith("FILLER")}
marker = layout.layer(db.LayerInfo(1000, 0, "patch"))
half = 8.0
for x, y in new_cells.values():
    top.shapes(marker).insert(db.DBox(x - half, y - half, x + half, y + half))
if not new_cells:
    raise RuntimeError(f"eco picture: no new cell in {def_file}")

view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xff2020
        layer.frame_color = 0xff2020
        layer.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 850)
print(f"eco picture: {len(new_cells)} new cells marked in {picture}")
