"""Layout picture of a placed or routed database, drawn by KLayout from a DEF.

Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd out=X.png
"""
import glob
import os

import pya

# Take the settings that klayout -rd gives
def_file = globals().get("def_file")
out = globals().get("out")
extra_lefs = globals().get("lefs", "").split()
width = int(globals().get("width", "1200"))
if not def_file or not out:
    raise SystemExit("layout_picture: give -rd def_file=FILE -rd out=FILE.png")

# Read the DEF with the kit's technology and cell LEFs
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_DFF*.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "fake*.lef")))
lefs += extra_lefs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True

# Leave out the power grid, so that the cells and regions show
config.produce_special_routing = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"layout_picture: read {def_file} with {len(lefs)} LEF files")

# Draw every layer and save the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

# Show the cell and macro outlines and the pins, so that the placement reads clearly
for node in view.each_layer():
    name = node.source.upper()
    node.visible = ("OUTLINE" in name) or ("PIN" in name) or name.startswith("M4") or name.startswith("M5")
box = layout.top_cell().dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1e-3)))
view.save_image(out, width, height)
print(f"layout_picture: wrote {out} ({width} x {height})")
