# ----------------------------------------------------------------------
# layout_picture.py    Picture of the routed block from its GDS
# ----------------------------------------------------------------------

import pya

# Routing layers by GDS number, lowest first, so that upper metal is
# drawn over lower metal. The macro outlines come last.
metals = [
    (10,  0xc8c8c8),
    (30,  0x7fa8e0),
    (50,  0x7cc48c),
    (67,  0xf0c060),
    (126, 0xd04040),
]
outline_color = 0x202020

source = pya.Layout()
source.read(gds_file)
top = source.top_cell()

# ======================================================================
# Top cell wires and macro outlines alone
# ======================================================================

picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)

for number, _ in metals:
    index = source.find_layer(number, 0)
    target = picture.layer(number, 0)
    if index is not None:
        cell.shapes(target).insert(top.shapes(index))

outlines = picture.layer(1000, 0)
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith("RM_IHPSG13_"):
        cell.shapes(outlines).insert(instance.bbox())

# ======================================================================
# Picture
# ======================================================================

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

view.clear_layers()
for number, color in metals + [(1000, outline_color)]:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if number == 1000 else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 400, 600)
