# ----------------------------------------------------------------------
# placement_picture.py    Picture of macros, cells and clock buffers
# ----------------------------------------------------------------------

import glob
import os
import re

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_c2_bm_bist.lef")))

skipped = ("sg13g2_fill_", "sg13g2_decap_")
clock_buffer = re.compile(r"^clkbuf_|_root_delay")
spare = re.compile(r"^spare_")

# Instances to mark, such as an ECO's new cells, drawn larger than their
# size so that single cells show at the picture's scale
marked = re.compile(globals().get("highlight", "")) if globals().get("highlight") else None
mark_halo = 6.0

# Spare cells, drawn a little larger so that each cluster shows as a block
spare_halo = 3.0

# ======================================================================
# Cell sizes
# ======================================================================

sizes = {}
macros = set()
for lef in lefs:
    name = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                macros.add(name)
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

# ======================================================================
# Die and placed components
# ======================================================================

units = 1000
die = None
placed = []
placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)")

with open(def_file) as source:
    statement = ""
    inside = False
    for line in source:
        if not inside:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words and words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words and words[0] == "COMPONENTS":
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        match = placement.match(statement.strip())
        statement = ""
        if match:
            placed.append(match.groups())

if die is None or not placed:
    raise RuntimeError("no die area or placed components in %s" % def_file)

# ======================================================================
# Boxes, one layer a kind
# ======================================================================

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")

outline_layer = layout.layer(1, 0)
logic_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
clock_layer = layout.layer(4, 0)
mark_layer = layout.layer(5, 0)
spare_layer = layout.layer(6, 0)

top.shapes(outline_layer).insert(pya.Box(*die))

counts = {"logic": 0, "macro": 0, "clock": 0, "spare": 0, "marked": 0}
missing = set()
for instance, cell, x, y, orientation in placed:
    if cell.startswith(skipped):
        continue
    if cell not in sizes:
        missing.add(cell)
        continue
    width, height = (round(size * units) for size in sizes[cell])
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if cell in macros:
        top.shapes(macro_layer).insert(box)
        counts["macro"] += 1
    elif spare.search(instance):
        top.shapes(spare_layer).insert(box.enlarged(round(spare_halo * units)))
        counts["spare"] += 1
    elif clock_buffer.search(instance):
        top.shapes(clock_layer).insert(box)
        counts["clock"] += 1
    else:
        top.shapes(logic_layer).insert(box)
        counts["logic"] += 1
    if marked and marked.search(instance.replace("\\", "")):
        top.shapes(mark_layer).insert(box.enlarged(round(mark_halo * units)))
        counts["marked"] += 1

if missing:
    raise RuntimeError("no LEF size for %s" % " ".join(sorted(missing)))
print("placement picture: %(macro)d macros, %(logic)d cells, %(clock)d clock buffers, %(spare)d spare cells, %(marked)d marked" % counts)

# ======================================================================
# Picture
# ======================================================================

# Later layers are drawn over earlier ones, so the clock buffers stay
# visible where they sit among the logic.
styles = [
    (2, 0xb4bccb, 0xb4bccb, 0, 1),
    (3, 0x3f6fb5, 0x16305a, 0, 2),
    (4, 0xe0301e, 0xe0301e, 0, 1),
    (6, 0xf29a1d, 0x9c5a05, 0, 1),
    (5, 0x1a9e3a, 0x0b5a1e, 0, 1),
    (1, 0x202020, 0x202020, 1, 2),
]

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

view.clear_layers()
for number, fill, frame, pattern, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 600, 900)
