import os
import re
import sys
from collections import Counter, defaultdict

import odb

# the picture is painted off screen, but Qt still needs an application for its fonts
os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
import klayout.QtCore as core
import klayout.QtGui as gui

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "build/flow/8_final.odb")
picture = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "build/flow/layout.png")
caption = sys.argv[3] if len(sys.argv) > 3 else f"{os.path.basename(database_file)}, drawn by scripts/layout_picture.py"
width = 1200

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()

styles = {
    "input": ("#e08214", "u_input"),
    "front": ("#9ecae1", "u_front"),
    "slice": ("#08519c", "u_front slice registers"),
    "sorter": ("#41ab5d", "u_front sorters"),
    "pattern": ("#8c6bb1", "u_pattern"),
    "merge": ("#e7298a", "u_merge"),
    "output": ("#b8860b", "u_output"),
    "control": ("#8c510a", "u_regs, u_control, reset synchronizers"),
    "clock": ("#d7191c", "clock tree"),
    "other": ("#dcdcdc", "other cells, fill, taps"),
}
units = {
    "u_input": "input",
    "u_pattern": "pattern",
    "u_merge": "merge",
    "u_output": "output",
    "u_regs": "control",
    "u_control": "control",
}
clock_name = re.compile(r"^(clkbuf|clkload|delaybuf)|_clock_buffer|_delay\d*$")
slice_name = re.compile(r"^u_front\.(channel|extrinsic)_slice")
reset_name = re.compile(r"u_\w*reset\w*")
anonymous_name = re.compile(r"^_\d+_$")


def unit_of(name, master):
    leaf = name.split(".")[-1]
    if master.startswith("ICG") or clock_name.search(leaf):
        return "clock"
    top = name.split(".")[0]
    if top == "u_front":
        if ".sorter." in name:
            return "sorter"
        if slice_name.match(name):
            return "slice"
        return "front"
    if top in units:
        return units[top]
    if reset_name.fullmatch(top):
        return "control"
    return None


# cells, macros and signal netlist
boxes = []
kinds = []
macros = []
seeds = {}
open_cells = set()
gates = []
driver = {}
inputs = defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        macros.append(rectangle)
        continue
    index = len(boxes)
    boxes.append(rectangle)
    kinds.append("other")
    if master.getType() != "CORE":
        continue
    name = inst.getName().replace("\\", "")
    unit = unit_of(name, master.getName())
    if unit == "clock":
        kinds[index] = unit
        continue
    if unit:
        kinds[index] = unit
        seeds[index] = "front" if unit == "slice" else unit
    else:
        open_cells.add(index)
    if anonymous_name.match(name):
        gates.append(index)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or iterm.getMTerm().getName() in ("SE", "SI"):
            continue
        if iterm.isOutputSignal():
            driver[net.getId()] = index
        elif iterm.isInputSignal():
            inputs[index].append(net.getId())

# Synthesis flattened the hierarchy, so most gates carry no unit in their name.
# A gate takes the unit of the registers it feeds, nearest first, by majority.
label = dict(seeds)
frontier = list(seeds)
while frontier:
    votes = defaultdict(Counter)
    for index in frontier:
        for net in inputs[index]:
            source = driver.get(net)
            if source in open_cells and source not in label:
                votes[source][label[index]] += 1
    for source, count in votes.items():
        label[source] = count.most_common(1)[0][0]
    frontier = list(votes)

# remaining gates from their drivers
loads = defaultdict(list)
for index, nets in inputs.items():
    for net in nets:
        loads[net].append(index)
outputs = defaultdict(list)
for net, index in driver.items():
    outputs[index].append(net)
frontier = list(label)
while frontier:
    votes = defaultdict(Counter)
    for index in frontier:
        for net in outputs[index]:
            for sink in loads[net]:
                if sink in open_cells and sink not in label:
                    votes[sink][label[index]] += 1
    for sink, count in votes.items():
        label[sink] = count.most_common(1)[0][0]
    frontier = list(votes)

# Repair buffers pass a unit on to the gates but are drawn grey.
for index in gates:
    kinds[index] = label.get(index, "other")
counts = Counter(kinds)
print("layout_picture: " + ", ".join(f"{kind} {counts[kind]}" for kind in styles))

# Cells are about one pixel tall at this width. They are painted without
# antialiasing at four times the size and averaged down, because blending each
# cell's edges separately leaves stripes between the rows.
margin = 8
oversample = 4
scale = (width - 2 * margin) / die.dx()
die_width = width - 2 * margin
die_height = round(die.dy() * scale)
application = gui.QGuiApplication(["layout_picture"])
cells = gui.QImage(die_width * oversample, die_height * oversample, gui.QImage.Format_RGB32)
cells.fill(gui.QColor("#ffffff"))
painter = gui.QPainter(cells)
fine = scale * oversample
for kind in ("other", "input", "front", "sorter", "pattern", "merge", "output", "control", "slice", "clock"):
    color = gui.QColor(styles[kind][0])
    for (x_min, y_min, x_max, y_max), cell_kind in zip(boxes, kinds):
        if cell_kind == kind:
            left = round((x_min - die.xMin()) * fine)
            top = round((die.yMax() - y_max) * fine)
            painter.fillRect(core.QRect(left, top, round((x_max - die.xMin()) * fine) - left,
                                        round((die.yMax() - y_min) * fine) - top), color)
painter.end()
cells = cells.scaled(die_width, die_height, core.Qt.IgnoreAspectRatio, core.Qt.SmoothTransformation)

font = gui.QFont("DejaVu Sans", 9)
metrics = gui.QFontMetrics(font)
legend_top = die_height + 2 * margin + 6
line_height = 20
height = legend_top + 3 * line_height + margin
image = gui.QImage(width, height, gui.QImage.Format_RGB32)
image.fill(gui.QColor("#ffffff"))
painter = gui.QPainter(image)
painter.drawImage(core.QPointF(margin, margin), cells)
painter.setRenderHint(gui.QPainter.Antialiasing)


def place(x_min, y_min, x_max, y_max):
    return core.QRectF(margin + (x_min - die.xMin()) * scale, margin + (die.yMax() - y_max) * scale,
                       (x_max - x_min) * scale, (y_max - y_min) * scale)


# pin channels
channel_color = gui.QColor("#c08000")
channel_brush = gui.QBrush(channel_color, core.Qt.BDiagPattern)
painter.setPen(gui.QPen(gui.QBrush(channel_color), 1))
painter.setBrush(channel_brush)
for blockage in block.getBlockages():
    box = blockage.getBBox()
    painter.drawRect(place(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# macros
macro_brush = gui.QBrush(gui.QColor("#8a8a8a"), core.Qt.Dense4Pattern)
for rectangle in macros:
    painter.fillRect(place(*rectangle), gui.QColor("#ffffff"))
    painter.setPen(gui.QPen(gui.QBrush(gui.QColor("#3a3a3a")), 2))
    painter.setBrush(macro_brush)
    painter.drawRect(place(*rectangle))

# ports, enlarged so that a single pin shows
port_color = gui.QColor("#ff2020")
port_grow = round(0.6 * block.getDbUnitsPerMicron())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm.getBBox()
    painter.fillRect(place(box.xMin() - port_grow, box.yMin() - port_grow, box.xMax() + port_grow, box.yMax() + port_grow),
                     port_color)

# die outline
painter.setBrush(core.Qt.NoBrush)
painter.setPen(gui.QPen(gui.QBrush(gui.QColor("#000000")), 2))
painter.drawRect(place(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# legend and caption
painter.setFont(font)
entries = [(gui.QBrush(gui.QColor(color)), text) for color, text in styles.values()]
entries += [(macro_brush, "macros"), (channel_brush, "pin channels"), (gui.QBrush(port_color), "ports")]
x = margin
y = legend_top
for brush, text in entries:
    entry_width = 20 + metrics.horizontalAdvance(text) + 18
    if x + entry_width > width - margin:
        x = margin
        y += line_height
    swatch = core.QRectF(x + 0.5, y + 0.5, 14, 12)
    painter.fillRect(swatch, gui.QColor("#ffffff"))
    painter.setPen(gui.QPen(gui.QBrush(gui.QColor("#3a3a3a")), 1))
    painter.setBrush(brush)
    painter.drawRect(swatch)
    painter.setPen(gui.QColor("#000000"))
    painter.drawText(core.QPointF(x + 20, y + 11), text)
    x += entry_width
painter.drawText(core.QPointF(margin, y + line_height + 11), caption)
painter.end()

if not image.save(picture, "PNG"):
    sys.exit(f"layout_picture: cannot write {picture}")
print(f"{picture}: {width} x {height}")
