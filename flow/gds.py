import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the ASAP7 cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="tpd")
parser.add_argument("--allow-empty", default=os.environ.get("GDS_ALLOW_EMPTY", ""))
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["L", "SL", "R"]

# the kit's technology carries the DEF layer map, with pins on datatype 251; the LEF
# paths are given absolute, since the technology's own count from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram7_64x256", "fakeregfile_64x64")]
)

# placement blockages and regions guide the placer only and are no mask data
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: the DEF has no cell {arguments.top}")

# cell views from the LEF are replaced by the kit's layouts; the vias that the DEF defines stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in flavors:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(layout.cell(arguments.top))

# the macros have no layout in the kit and stay empty; any other empty cell is an error
errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in merged.each_cell():
    if cell.name != arguments.top and cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {arguments.top}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, {arguments.out} not written")

merged.write(arguments.out)
print(f"gds: {arguments.out} written, {merged_top.child_instances()} instances in {arguments.top}")
