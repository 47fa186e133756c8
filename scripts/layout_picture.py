import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "build/flow/5_place.odb")
picture = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "build/flow/layout.png")
width = 1200

# DEF of the database; OpenROAD's own image writer needs a display
def_file = os.path.splitext(picture)[0] + ".def"
script = os.path.splitext(picture)[0] + "_def.tcl"
with open(script, "w") as file:
    file.write(f"read_db {database}\nwrite_def {def_file}\n")
subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], check=True, stdout=subprocess.DEVNULL)

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_64x64.lef",
)]
config.produce_routing = False
config.produce_special_routing = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_pins = True
config.produce_cell_outlines = True

# the kit's LEFs name a GDS cell, which would leave every instance empty
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# one flat layer each for macros, standard cells, taps, blockages and ports
layout = db.Layout()
layout.dbu = source.dbu
cell = layout.create_cell(top.name)
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(
    ("die", "standard cells", "taps", "blockages", "macros", "ports"), start=1)}
cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox()
    if master.upper().startswith("VIA"):
        continue
    if master.startswith(("fakeram", "fakeregfile")):
        cell.shapes(layers["macros"]).insert(box)
    elif master.startswith("TAPCELL"):
        cell.shapes(layers["taps"]).insert(box)
    else:
        cell.shapes(layers["standard cells"]).insert(box)
for info in source.layer_infos():
    index = source.layer(info)
    if info.name == "PLACEMENT_BLK":
        cell.shapes(layers["blockages"]).insert(top.shapes(index))
    elif "PIN" in info.name:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            # the supply pins are the grid's straps
            if not shape.is_text() and max(box.width(), box.height()) < 2 / layout.dbu:
                cell.shapes(layers["ports"]).insert(box.enlarged(round(0.6 / layout.dbu)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
styles = {
    "die": ("#000000", "#000000", 1, 2),
    "standard cells": ("#6e8fb5", "#9db8d6", 0, 0),
    "taps": ("#b0b0b0", "#d0d0d0", 0, 0),
    "blockages": ("#c08000", "#f0c040", 5, 1),
    "macros": ("#3a3a3a", "#8a8a8a", 2, 2),
    "ports": ("#d01010", "#ff2020", 0, 1),
}
for name, (frame, fill, dither, frame_width) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@{index + 1}"
    node.source_layer_index = layers[name]
    node.source_cellview = index
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = dither
    node.width = frame_width
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = round(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height}")
