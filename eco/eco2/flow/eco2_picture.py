# ============================================================================
# eco2_picture.py : final ECO 2 layout with the spares marked
# ============================================================================

import os
import pya

platform    = os.environ["PLATFORM_DIR"]
def_file    = os.environ["PICTURE_DEF"]
used_file   = os.environ["PICTURE_USED"]
png_file    = os.environ["PICTURE_PNG"]
top_name    = os.environ["DESIGN_TOP"]
macros      = os.environ["MACROS"].split()
image_width = 800

# A spare is a fraction of a micron wide, under one pixel of the picture,
# so each is drawn as a square of at least this size around its centre.
used_mark   = 4.0
unused_mark = 1.6

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The LEF files are named with full paths, since the .lyt counts its own
# from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef  = options.lefdef_config

lef_dir   = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for suffix in ("L", "R", "SL"):
    lef_files.append(os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % suffix))
for macro in macros:
    lef_files.append(os.path.join(lef_dir, macro + ".lef"))
lefdef.lef_files         = lef_files
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# ----------------------------------------------------------------------------
# Cell boxes
# ----------------------------------------------------------------------------

# Logic in grey, macros in dark grey, unused spares in blue and the spares
# that ECO 2 uses in red.
used = set()
for line in open(used_file):
    if line.strip() and not line.startswith("#"):
        used.add(line.split()[0])

logic_layer  = layout.layer(pya.LayerInfo(1001, 0, "LOGIC"))
macro_layer  = layout.layer(pya.LayerInfo(1002, 0, "MACRO"))
unused_layer = layout.layer(pya.LayerInfo(1003, 0, "SPARE"))
used_layer   = layout.layer(pya.LayerInfo(1000, 0, "USED"))

spares = 0
marked = 0
for instance in top.each_inst():
    name   = instance.property(lefdef.instance_property_name)
    master = instance.cell.name
    if name is None or master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    name = str(name)
    width, height = sizes[master]
    box = instance.dcplx_trans * pya.DBox(0, 0, width, height)
    if name.startswith("spare_"):
        spares += 1
        size   = used_mark if name in used else unused_mark
        centre = box.center()
        mark   = pya.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2)
        if name in used:
            top.shapes(used_layer).insert(mark)
            marked += 1
        else:
            top.shapes(unused_layer).insert(mark)
    elif master in macros:
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(logic_layer).insert(box)
print("eco2_picture: %d of %d spares marked as used" % (marked, spares))
if marked != len(used):
    raise SystemExit("eco2_picture: %d spares of the list are not in the layout" % (len(used) - marked))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The die area is filled white, since the view's own background stays black
# in a picture saved without a window. Used spares are drawn last.
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Source     fill      frame     pattern
layers = [
    ("235/0",   0xffffff, 0x404040, 0),
    ("1001/0",  0xc8c8c8, 0xc8c8c8, 0),
    ("1002/0",  0x606060, 0x606060, 0),
    ("1003/0",  0x2060e0, 0x2060e0, 0),
    ("1000/0",  0xe00000, 0xe00000, 0),
]
for source, fill, frame, pattern in layers:
    node = pya.LayerPropertiesNode()
    node.source         = source + "@1"
    node.fill_color     = fill
    node.frame_color    = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.set_config("default-draw-cell-frames", "false")
box = top.dbbox()
view.zoom_box(box)
image_height = int(image_width * box.height() / box.width())
view.save_image_with_options(png_file, image_width, image_height, 0, 0, 0, box, False)
print("eco2_picture: %s, %d x %d px" % (png_file, image_width, image_height))
