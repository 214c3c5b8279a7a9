# Chebba-PID layout picture

import os
import pya

flow_dir = os.environ["FLOW_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
stage = os.environ.get("STAGE", "3_place")

# read the placed DEF with its LEF views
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
view.zoom_fit()

# write the picture
picture = os.path.join(flow_dir, stage + ".png")
view.save_image(picture, 2000, 1300)
print(f"Picture: {picture}")
