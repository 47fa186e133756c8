"""Turn every routed net of a DEF that is not to be routed again into a special net
whose wires are rectangles, so that a router in a scratch session keeps them as they
are and routes only the nets that remain regular. A net with M1 or M2 wires over a new
cell, where they would block the cell's pins, is routed again as well; so is a net
that a list of earlier markers names."""

import re
import sys

source, routed_again, new_cells, target, released_file = sys.argv[1:6]
text = open(source).read()
keep = set(line.strip() for line in open(routed_again) if line.strip())
boxes = [tuple(int(value) for value in line.split()) for line in open(new_cells) if line.strip()]
released = set()

# default wire width by layer, from the technology as the DEF's rules give it
widths = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def section(name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.index(f"\nEND {name}\n", start.end())
    return start, end


def entries(body):
    found = []
    current = []
    for line in body.split("\n"):
        if line.startswith("    - ") and current:
            found.append("\n".join(current))
            current = []
        if line.strip():
            current.append(line)
    if current:
        found.append("\n".join(current))
    return found


def point(tokens, index, last):
    # ( x y [extension] ) with * for the previous coordinate
    assert tokens[index] == "(", tokens[index:index + 5]
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y, extension), close + 1


def shapes(routing):
    # rectangles and vias of one net's regular wiring
    rectangles = []
    vias = []
    for chunk in re.split(r"\bNEW\b", routing):
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if tokens[index] == "TAPER" else 2
        width = widths[layer]
        points = []
        last = (0, 0)
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                value, index = point(tokens, index, last)
                points.append(value)
                last = value[:2]
            elif token == "RECT":
                (x, y, _) = points[-1]
                values = [int(value) for value in tokens[index + 2:index + 6]]
                rectangles.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                index += 7
            elif token == "VIRTUAL":
                index += 1
            else:
                x, y, _ = points[-1]
                vias.append((layer, x, y, token))
                index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                rectangles.append((layer, low, y1 - half, high, y1 + half))
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                rectangles.append((layer, x1 - half, low, x1 + half, high))
            else:
                raise SystemExit(f"held_nets: diagonal wire in {chunk[:80]}")
    return rectangles, vias


nets_start, nets_end = section("NETS")
special_start, special_end = section("SPECIALNETS")
regular = []
held = []
for entry in entries(text[nets_start.end():nets_end]):
    name = entry.split()[1]
    if name in keep or "+ ROUTED" not in entry:
        regular.append(entry)
        continue
    head, routing = entry.split("+ ROUTED", 1)
    routing, *rest = re.split(r"\n\s*\+ (?!ROUTED)", routing)
    routing = routing.rstrip(" ;\n")
    rectangles, vias = shapes(routing)
    if any(layer in ("M1", "M2") and x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2
           for layer, x1, y1, x2, y2 in rectangles for bx1, by1, bx2, by2 in boxes):
        released.add(name)
        regular.append(head.rstrip() + "".join("\n      + " + part for part in rest).rstrip(" ;\n") + " ;")
        continue
    connections = re.sub(r"\s*\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) \S+", "", head).rstrip()
    lines = [connections]
    for number, (layer, x, y, via) in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    for layer, x1, y1, x2, y2 in rectangles:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines.append("      + USE SIGNAL ;")
    held.append("\n".join(lines))

specials = entries(text[special_start.end():special_end])
output = (text[:special_start.start()]
          + f"SPECIALNETS {len(specials) + len(held)} ;\n" + "\n".join(specials + held)
          + text[special_end:nets_start.start()]
          + f"NETS {len(regular)} ;\n" + "\n".join(regular)
          + text[nets_end:])
open(target, "w").write(output)
open(released_file, "w").write("".join(f"{name}\n" for name in sorted(released)))
print(f"held_nets: {len(held)} nets held as special wiring, {len(regular)} regular nets left, "
      f"{len(released)} of them released from over the new cells")
