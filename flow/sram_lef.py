# Run-time SRAM LEF

import re
import sys

import klayout.db as db

EDGE_DEPTH = 1.0
MET3_SPACING = 0.3
MET3 = (70, 20)

lef_in = globals().get("lef_in")
gds_path = globals().get("gds")
lef_out = globals().get("lef_out")
if not (lef_in and gds_path and lef_out):
    sys.exit("sram lef: lef_in, gds and lef_out must be given")

# Read the macro's met3 from its GDS
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
origin = top.bbox()
dbu = layout.dbu
met3_index = layout.find_layer(*MET3)
if met3_index is None:
    sys.exit(f"sram lef: {gds_path} has no met3 layer {MET3}")
met3 = db.Region(top.begin_shapes_rec(met3_index)).merged()

# Find the macro's size in the LEF
text = open(lef_in).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"sram lef: no SIZE in {lef_in}")
height = float(size.group(2))
if abs(origin.height() * dbu - height) > 0.01:
    sys.exit(f"sram lef: GDS height {origin.height() * dbu:.3f} um against {height:.3f} um in the LEF")


def gds_box(x0, y0, x1, y1):
    return db.Box(origin.left + round(x0 / dbu), origin.bottom + round(y0 / dbu),
                  origin.left + round(x1 / dbu), origin.bottom + round(y1 / dbu))


# Drop the met3 blockages along the north and south edges that stand over no met3 of the GDS. The kit's LEF
# blocks met3 in a strip 0.62 to 0.76 um inside both edges, where the GDS has none. That strip leaves a via3
# inside an edge pin 5 nm short of met3 spacing, so that a pin beside a reserved met4 track could be left only
# by met4 over the reserved track.
lines = text.split("\n")
out = []
in_obs = False
layer = None
dropped = 0
kept_edge = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    if in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    if in_obs and layer == "met3" and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = map(float, words[1:5])
        at_edge = y1 <= EDGE_DEPTH or y0 >= height - EDGE_DEPTH
        if at_edge:
            grown = gds_box(x0 - MET3_SPACING, y0 - MET3_SPACING, x1 + MET3_SPACING, y1 + MET3_SPACING)
            if (met3 & db.Region(grown)).is_empty():
                dropped += 1
                continue
            kept_edge += 1
    out.append(line)
text = "\n".join(out)

# Give every input pin an antenna gate area, and declare the LEF version that allows it
text = text.replace("VERSION 5.4 ;", "VERSION 5.7 ;", 1)
text = re.sub(r"^( *)DIRECTION INPUT ;", r"\g<0>\n\1ANTENNAGATEAREA 0.06 ;", text, flags=re.M)

if dropped == 0:
    sys.exit(f"sram lef: no met3 edge blockage of {lef_in} could be dropped")
open(lef_out, "w").write(text)
print(f"sram lef: {lef_out}: {dropped} met3 edge blockages over no GDS met3 dropped, {kept_edge} kept")
