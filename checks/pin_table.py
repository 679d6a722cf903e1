# Pin table of the abstract
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--doc", help="document whose table between the pin-table markers is replaced")
parser.add_argument("--source", default="", help="commit and run that the abstract comes from")
arguments = parser.parse_args()
text = open(arguments.lef).read()

# Read the outline and every pin's shapes
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
pins = []
for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
    name, body = match.groups()
    direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    layer = None
    rects = []
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, *(float(value) for value in words[1:5])))
    pins.append((name, direction, rects))


# Give the side of a pin shape at the outline
def side(x0, y0, x1, y1):
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0.0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


# Group the signal pins by bus, side and layer
groups = defaultdict(list)
supplies = defaultdict(list)
for name, direction, rects in pins:
    base = re.sub(r"\[\d+\]$", "", name)
    for layer, x0, y0, x1, y1 in rects:
        if name in ("VPWR", "VGND"):
            supplies[name].append((layer, x0, y0, x1, y1))
            continue
        index = re.search(r"\[(\d+)\]$", name)
        groups[(base, direction, side(x0, y0, x1, y1), layer)].append(
            (int(index.group(1)) if index else None, (y0 + y1) / 2 if x0 <= 0.0 or x1 >= width else (x0 + x1) / 2,
             x1 - x0, y1 - y0))

# Write the signal table, from north to south along each edge
rows = []
for (base, direction, edge, layer), members in sorted(groups.items(), key=lambda item: (item[0][2], -max(m[1] for m in item[1]))):
    indices = [member[0] for member in members if member[0] is not None]
    label = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
    positions = sorted(member[1] for member in members)
    gaps = [round(b - a, 2) for a, b in zip(positions, positions[1:])]
    span = f"{positions[0]:.2f}" if len(positions) == 1 else f"{positions[0]:.2f} to {positions[-1]:.2f}"
    step = "" if not gaps else (f"{min(gaps):.2f}" if min(gaps) == max(gaps) else f"{min(gaps):.2f} to {max(gaps):.2f}")
    shape = f"{members[0][2]:.2f} x {members[0][3]:.2f}"
    rows.append((label, direction, edge, layer, str(len(members)), span, step, shape))
lines = [
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 22 9 8 8 7 20 12 14",
    "",
    "   * - Pins",
    "     - Direction",
    "     - Edge",
    "     - Layer",
    "     - Count",
    "     - Centres along the edge (um)",
    "     - Pitch (um)",
    "     - Shape (um)",
]
for row in rows:
    lines.append(f"   * - {row[0]}")
    lines.extend(f"     - {value}" for value in row[1:])

# Write the supply straps
lines += ["", ".. list-table::", "   :header-rows: 1", "   :widths: 12 8 10 22 24 24", "",
          "   * - Supply", "     - Layer", "     - Straps", "     - Centres (um)", "     - Pitch (um)", "     - Extent in x (um)"]
for name in ("VPWR", "VGND"):
    straps = supplies[name]
    centres = sorted((y0 + y1) / 2 for _, _, y0, _, y1 in straps)
    pitches = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
    extents = sorted({(x0, x1) for _, x0, _, x1, _ in straps})
    lines += [f"   * - {name}", f"     - {straps[0][0]}", f"     - {len(straps)}",
              f"     - {centres[0]:.2f} to {centres[-1]:.2f}", f"     - {', '.join(f'{p:.2f}' for p in pitches)}",
              f"     - {'; '.join(f'{x0:.2f} to {x1:.2f}' for x0, x1 in extents)}"]
table = "\n".join(lines) + "\n"

# Print the table, or put it between the markers of the document
if not arguments.doc:
    print(table, end="")
else:
    document = open(arguments.doc).read()
    begin = ".. pin-table-begin\n"
    end = ".. pin-table-end\n"
    if begin not in document or end not in document:
        raise SystemExit(f"pin table: {arguments.doc} has no pin-table markers")
    head, rest = document.split(begin, 1)
    _, tail = rest.split(end, 1)
    note = f".. Written by checks/pin_table.py from the abstract{' of ' + arguments.source if arguments.source else ''}.\n\n"
    open(arguments.doc, "w").write(head + begin + note + table + "\n" + end + tail)
    print(f"pin table: {len(rows)} signal rows and two supply rows written into {arguments.doc}")
