# Doline-JD layout picture

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lefs = sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))

# Read the DEF with the technology, cell and SRAM views
# The LEF macros name a foreign layout, so their LEF outlines are taken instead.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    path for path in sram_lefs if os.path.basename(path)[:-4] in os.environ["SRAM_NAMES"].split()
]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config
print(f"layout_image: reading {def_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()

# Show cell outlines and the grid metals as frames
colours = {"OUTLINE": 0x606060, "TopMetal1": 0x3060c0, "Metal5": 0xc06030}
for layer in view.each_layer():
    name = layer.source
    layer.visible = False
    for key, colour in colours.items():
        if key in name:
            layer.visible = True
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 1

view.save_image(image_file, 1500, 1000)
print(f"layout_image: wrote {image_file}")
