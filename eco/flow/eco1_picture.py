# ============================================================================
# eco1_picture.py : final ECO 1 layout with its cells marked
# ============================================================================

import os
import pya

platform    = os.environ["PLATFORM_DIR"]
def_file    = os.environ["PICTURE_DEF"]
cell_files  = os.environ["PICTURE_CELLS"].split()
png_file    = os.environ["PICTURE_PNG"]
top_name    = os.environ["DESIGN_TOP"]
macros      = os.environ["MACROS"].split()
image_width = 800

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Cells come as their LEF views; the LEF files are named with full paths,
# since the .lyt counts its own from the DEF's folder.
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

# ----------------------------------------------------------------------------
# Cell boxes
# ----------------------------------------------------------------------------

# The reader leaves the cells' views empty, so each placed cell gets a box
# of its LEF size: logic in grey, macros in dark grey, and the patch's cells
# and the repair stage's buffers in red.
sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# The lists escape the brackets of register names, as the database does; the
# reader does not.
names = set()
for path in cell_files:
    names.update(line.strip().replace("\\", "") for line in open(path) if line.strip())
marker = layout.layer(pya.LayerInfo(1000, 0, "ECO"))
logic  = layout.layer(pya.LayerInfo(1001, 0, "LOGIC"))
blocks = layout.layer(pya.LayerInfo(1002, 0, "MACRO"))
marked = 0
for instance in top.each_inst():
    name = instance.property(lefdef.instance_property_name)
    master = instance.cell.name
    if name is None or master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    name = str(name)
    width, height = sizes[master]
    box = instance.dcplx_trans * pya.DBox(0, 0, width, height)
    if name.replace("\\", "") in names:
        top.shapes(marker).insert(box)
        marked += 1
    elif master in macros:
        top.shapes(blocks).insert(box)
    else:
        top.shapes(logic).insert(box)
print("eco1_picture: %d of %d cells marked" % (marked, len(names)))
if marked != len(names):
    raise SystemExit("eco1_picture: %d cells of the lists are not in the layout" % (len(names) - marked))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The die area is filled white, since the view's own background stays black
# in a picture saved without a window.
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
view.zoom_box(top.dbbox())
box    = top.dbbox()
image_height = int(image_width * box.height() / box.width())
view.save_image_with_options(png_file, image_width, image_height, 0, 0, 0, box, False)
print("eco1_picture: %s, %d x %d px" % (png_file, image_width, image_height))
