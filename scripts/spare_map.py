# Chebba-PID spare group picture

import csv
import os
import sys

import pya

flow_dir = os.environ["FLOW_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
stage = os.environ.get("STAGE", "6_final")
table = os.environ.get("SPARE_TABLE", os.path.join(flow_dir, "reports", stage + "_spares.csv"))
picture = os.environ.get("SPARE_MAP", os.path.join(flow_dir, "reports", stage + "_spares.png"))

# Draw each group larger than its 17.76 x 11.34 um, so that it stays
# visible at the picture's scale of about one pixel per micron.
marker_half = 15.0

for path in (os.path.join(flow_dir, stage + ".def"), table):
    if not os.path.isfile(path):
        print(f"spare map: cannot run: {path} does not exist")
        sys.exit(2)

# read the DEF with its LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(sram_dir, "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"),
]
view = pya.LayoutView()
view.load_layout(os.path.join(flow_dir, stage + ".def"), options, True)
view.load_layer_props(os.path.join(platform_dir, "sg13g2.lyp"))
view.max_hier()

# mark the groups on a layer of their own
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell
marker = layout.layer(pya.LayerInfo(1000, 0, "spare_groups"))
groups = 0
with open(table) as stream:
    for row in csv.DictReader(stream):
        x = float(row["centre_x_um"])
        y = float(row["centre_y_um"])
        top.shapes(marker).insert(pya.DBox(x - marker_half, y - marker_half, x + marker_half, y + marker_half))
        groups += 1
if groups == 0:
    print(f"spare map: cannot run: {table} lists no group")
    sys.exit(2)
properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.name = "spare groups"
properties.fill_color = 0xFFFFFF
properties.frame_color = 0xFFFFFF
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

# write the picture
view.save_image(picture, 2000, 1300)
print(f"spare map: {groups} groups from {table}")
print(f"Picture: {picture}")
