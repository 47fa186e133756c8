#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the feed points of the parent's M8 straps on the block's M7 supply pins.")
parser.add_argument("--def", dest="def_file", default="build/flow/8_final.def")
parser.add_argument("--out", default="signoff/tpd.sources.toml")
parser.add_argument("--pitch", type=float, default=21.6, help="um between straps of one rail")
parser.add_argument("--width", type=float, default=1.0, help="um")
parser.add_argument("--offset", type=float, default=10.8, help="um from the block's south edge to the first VDD strap's centre")
parser.add_argument("--spacing", type=float, default=1.0, help="um between a VDD strap and the VSS strap above it")
arguments = parser.parse_args()

# supply pin shapes
units = None
straps = {"VDD": [], "VSS": []}
with open(arguments.def_file) as stream:
    in_pins = False
    net = None
    shapes = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "PINS":
            in_pins = True
        elif not in_pins:
            continue
        elif words[:2] == ["END", "PINS"]:
            break
        elif words[0] == "-":
            net = words[1] if words[1] in straps else None
        elif net and words[:3] == ["+", "LAYER", "M7"]:
            shapes.append([int(value) for value in re.findall(r"-?\d+", line.split("M7", 1)[1])])
        elif net and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
            if words[-2] != "N":
                sys.exit(f"{arguments.def_file}: pin of {net} in orientation {words[-2]}, expected N")
            x, y = int(words[3]), int(words[4])
            straps[net] += [((x + left) / units, (y + low) / units, (x + right) / units, (y + high) / units)
                            for left, low, right, high in shapes]
            shapes = []

for net, boxes in straps.items():
    if not boxes:
        sys.exit(f"{arguments.def_file}: {net} has no M7 pin")
    for left, low, right, high in boxes:
        if high - low < right - left:
            sys.exit(f"{arguments.def_file}: M7 pin of {net} at x {left:g} is not a vertical strap")

# crossings with the parent's straps
top = max(high for boxes in straps.values() for _, _, _, high in boxes)
first = {"VDD": arguments.offset, "VSS": arguments.offset + arguments.width + arguments.spacing}
points = {}
for net, boxes in straps.items():
    rows = []
    y = first[net]
    while y - arguments.width / 2 < top:
        rows.append(round(y, 4))
        y += arguments.pitch
    points[net] = [(round((left + right) / 2, 4), y) for left, low, right, high in sorted(boxes)
                   for y in rows if low <= y - arguments.width / 2 and y + arguments.width / 2 <= high]
    if not points[net]:
        sys.exit(f"no M8 strap of {net} lies over the block's M7 straps")

# sources for the ir check
with open(arguments.out, "w") as out:
    out.write(f"# written by scripts/power_sources.py from {arguments.def_file}\n")
    out.write(f"# parent M8 straps {arguments.width:g} um wide at a {arguments.pitch:g} um pitch, "
              f"the first VDD strap at y = {arguments.offset:g} um and each VSS strap {arguments.width + arguments.spacing:g} um above its VDD strap\n")
    out.write("[power.sources]\n")
    for net, crossings in points.items():
        out.write(f"{net} = [\n")
        out.writelines(f'  ["M7", {x:g}, {y:g}],\n' for x, y in crossings)
        out.write("]\n")

for net, crossings in points.items():
    print(f"{net}: {len(crossings)} feed points on {len(straps[net])} M7 straps")
