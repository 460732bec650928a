import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
def_file, picture = layout, picture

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

# a few um wide cells on a 3 mm die: each spare cluster gets a 30 um square at its middle,
# and each buffer of the planned strip crossings a 12 um one, on layers of their own
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) \S+ [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components)
clusters = {}
crossings = []
for name, x, y in placed:
    spare = re.match(r"spare_(\d+)_", name)
    if spare:
        clusters.setdefault(spare.group(1), []).append((int(x) / units, int(y) / units))
    elif name.startswith("crossing_"):
        crossings.append((int(x) / units, int(y) / units))
if len(clusters) < 10:
    raise RuntimeError(f"spare picture: only {len(clusters)} spare clusters in {def_file}")

spare_layer = layout.layer(db.LayerInfo(1000, 0, "spares"))
crossing_layer = layout.layer(db.LayerInfo(1001, 0, "crossings"))
for cells in clusters.values():
    x = sum(point[0] for point in cells) / len(cells)
    y = sum(point[1] for point in cells) / len(cells)
    top.shapes(spare_layer).insert(db.DBox(x - 15, y - 15, x + 15, y + 15))
for x, y in crossings:
    top.shapes(crossing_layer).insert(db.DBox(x - 6, y - 6, x + 6, y + 6))

view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer in (1000, 1001):
        color = 0xff2020 if layer.source_layer == 1000 else 0x20e0ff
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 850)
print(f"spare picture: {len(clusters)} spare clusters and {len(crossings)} crossing buffers marked in {picture}")
