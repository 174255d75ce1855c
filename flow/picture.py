# ----------------------------------------------------------------------
# picture.py    Picture of the placed block from its DEF
# ----------------------------------------------------------------------

import glob
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_c2_bm_bist.lef")))

# Cell outlines from the LEF abstracts, placed as the DEF says
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell and macro outlines and the signal pins, without names
shown = {
    "OUTLINE":    (0x4a5a7a, 1),
    "Metal2.PIN": (0xe02020, 0),
    "Metal3.PIN": (0xe02020, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = next((key for key in shown if properties.source.startswith(key + " ")), None)
    properties.visible = key is not None
    if key:
        color, pattern = shown[key]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png_file, 560, 840)
