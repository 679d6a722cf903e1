# Abstract against layout
import os
import re
import sys

import klayout.db as db

gds_path = os.environ["GDS_IN"]
lef_path = os.environ["LEF_IN"]
tech_lef = os.environ["TECH_LEF"]
report_path = os.environ["REPORT"]
failures = []
report = open(report_path, "w")


def say(text):
    print(f"abstract check: {text}")
    report.write(text + "\n")


def judge(name, problems, detail=""):
    state = "pass" if not problems else "FAIL"
    say(f"{name}: {state}{', ' + detail if detail else ''}")
    for count, problem in enumerate(problems):
        if count < 20:
            print(f"abstract check:   {problem}")
        report.write(f"  {problem}\n")
    if len(problems) > 20:
        print(f"abstract check:   ... {len(problems) - 20} more in {report_path}")
    if problems:
        failures.append(name)


def um(value):
    return value / 1000.0


# Read the met4 track grid, width and spacing from the technology LEF
tech_text = open(tech_lef).read()
met4_text = re.search(r"LAYER met4\b(.*?)END met4", tech_text, re.S).group(1)
track_pitch = round(float(re.search(r"\bPITCH\s+([\d.]+)", met4_text).group(1)) * 1000)
track_offset = round(float(re.search(r"\bOFFSET\s+([\d.]+)", met4_text).group(1)) * 1000)
met4_width = round(float(re.search(r"\bWIDTH\s+([\d.]+)", met4_text).group(1)) * 1000)
met4_spacing = round(float(re.search(r"SPACINGTABLE.*?WIDTH 0\s+([\d.]+)", met4_text, re.S).group(1)) * 1000)
spacing = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": met4_spacing, "met5": 1600}
numbers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

# Read the layout, whose vias and cells stand in child cells
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
say(f"layout {gds_path}, top cell {top.name}")


def gds_region(number, datatype, flat=True):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index) if flat else top.shapes(index))


def gds_texts(number):
    index = layout.find_layer(number, 5)
    texts = {}
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                texts.setdefault(shape.text_string, []).append(db.Point(shape.text.x, shape.text.y))
    return texts


# Read the abstract as the chip would, with its obstructions
technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.produce_obstructions = True
config.lef_files = [os.path.abspath(tech_lef)]
options.lefdef_config = config
abstract = db.Layout()
abstract.read(lef_path, options)
cell = abstract.cell(top.name)
if cell is None:
    say(f"the abstract has no macro {top.name}")
    sys.exit(1)
say(f"abstract {lef_path}, macro {cell.name}")


def lef_region(number, datatype):
    index = abstract.find_layer(number, datatype)
    return db.Region() if index is None else db.Region(cell.shapes(index))


def lef_texts(number):
    index = abstract.find_layer(number, 5)
    texts = {}
    if index is not None:
        for shape in cell.shapes(index).each():
            if shape.is_text():
                texts.setdefault(shape.text_string, []).append(db.Point(shape.text.x, shape.text.y))
    return texts


# Compare the outlines
gds_outline = gds_region(235, 4, flat=False).bbox()
lef_outline = lef_region(235, 4).bbox()
problems = []
if gds_outline != lef_outline:
    problems.append(f"abstract outline {lef_outline} against layout {gds_outline}")
judge("outline", problems, f"{um(lef_outline.width()):.2f} x {um(lef_outline.height()):.2f} um")
die = lef_outline

# Compare the pins by layer and name, with every label's shape found in both
problems = []
pin_count = 0
for layer, number in numbers.items():
    gds_pins = gds_region(number, 16, flat=False)
    lef_pins = lef_region(number, 16)
    if gds_pins.is_empty() and lef_pins.is_empty():
        continue
    difference = gds_pins ^ lef_pins
    if not difference.is_empty():
        problems.append(f"{layer}: pin shapes differ over {um(um(difference.area())):.3f} um2")
    gds_names = gds_texts(number)
    lef_names = lef_texts(number)
    for name in sorted(set(gds_names) ^ set(lef_names)):
        problems.append(f"{layer}: pin {name} is only in the {'layout' if name in gds_names else 'abstract'}")
    for name in sorted(set(gds_names) & set(lef_names)):
        pin_count += 1
        for point in lef_names[name]:
            lef_shape = lef_pins.interacting(db.Region(db.Box(point, point).enlarged(1, 1)))
            gds_shape = gds_pins.interacting(db.Region(db.Box(point, point).enlarged(1, 1)))
            if not (lef_shape ^ gds_shape).is_empty():
                problems.append(f"{layer}: pin {name} at ({um(point.x):.3f} {um(point.y):.3f}) differs")
judge("pins", problems, f"{pin_count} pins by name and shape")

# Find the keep-out from its rule, 0.30 of the width and 0.25 of the height in the north-east corner,
# rounded up to whole sites and rows
site, row = 460, 2720
keepout = db.Box(die.right - -(-die.width() * 30 // 100 // site) * site, die.top - -(-die.height() * 25 // 100 // row) * row,
                 die.right, die.top)
keepout_region = db.Region(keepout)
say(f"keep-out ({um(keepout.left):.2f} {um(keepout.bottom):.2f}) ({um(keepout.right):.2f} {um(keepout.top):.2f})")

# Hold every drawn shape of the layout to the abstract: inside an obstruction or a pin of its layer, or
# touching a pin within the cut-out of that pin's spacing
problems = []
for layer, number in numbers.items():
    metal = gds_region(number, 20) + gds_region(number, 16)
    metal.merge()
    covered = lef_region(number, 10) + lef_region(number, 16)
    hidden = metal - covered
    pins = lef_region(number, 16)
    hidden -= pins.sized(spacing[layer]) & hidden.interacting(pins)
    if not hidden.is_empty():
        box = hidden.bbox()
        problems.append(f"{layer}: {hidden.count()} pieces of drawn metal that the abstract does not show, "
                        f"{um(um(hidden.area())):.3f} um2, within ({um(box.left):.2f} {um(box.bottom):.2f}) "
                        f"({um(box.right):.2f} {um(box.top):.2f})")
    say(f"  {layer}: {metal.count()} drawn shapes, {hidden.count()} outside the abstract")
judge("obstructions cover the layout", problems)

# Hold met5 to the supply pins alone
problems = []
if not lef_region(72, 10).is_empty():
    problems.append(f"met5 carries {lef_region(72, 10).count()} obstructions")
if lef_texts(72).keys() - {"VPWR", "VGND"}:
    problems.append(f"met5 pins other than VPWR and VGND: {sorted(lef_texts(72).keys() - {'VPWR', 'VGND'})}")
judge("met5 holds only the supply pins", problems, f"{lef_region(72, 16).count()} strap shapes")

# Find nothing of the block in the keep-out, in the abstract or in the layout
problems = []
for layer, number in numbers.items():
    for kind, region in (("abstract obstruction", lef_region(number, 10)), ("abstract pin", lef_region(number, 16)),
                         ("layout metal", gds_region(number, 20) + gds_region(number, 16))):
        inside = region & keepout_region
        if not inside.is_empty():
            problems.append(f"{layer}: {kind} in the keep-out, {um(um(inside.area())):.3f} um2")
judge("keep-out empty on every layer", problems)

# Hold the strip of each reserved met4 track free of obstruction outside the macro outlines. A strip holds a
# minimum-width wire centred on the track with its spacing on both sides.
macros = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram_"):
        macros.insert(instance.bbox())
half = met4_width // 2 + met4_spacing
strips = db.Region()
footprints = db.Region()
tracks = []
x = die.left + track_offset + 3 * track_pitch
while x < die.right:
    tracks.append(x)
    strips.insert(db.Box(x - half, die.bottom, x + half, die.top))
    footprints.insert(db.Box(x - met4_width // 2, die.bottom, x + met4_width // 2, die.top))
    x += 4 * track_pitch
strips = strips - macros
footprints = footprints - macros
blocked = lef_region(71, 10) & strips
met4_metal = gds_region(71, 20) + gds_region(71, 16)
on_footprints = met4_metal & footprints
near = met4_metal & strips
blocked_tracks = sorted({(piece.bbox().center().x - die.left - track_offset - 3 * track_pitch + 2 * track_pitch)
                         // (4 * track_pitch) for piece in blocked.each()})
say(f"  {len(tracks)} reserved tracks at x = {um(track_offset + 3 * track_pitch):.2f} + {um(4 * track_pitch):.2f} m um, "
    f"strips {um(2 * half):.2f} um wide")
say(f"  layout met4 on the tracks' {um(met4_width):.2f} um footprints: {on_footprints.count()} pieces; "
    f"within the strips: {near.count()} pieces")
problems = []
if not blocked.is_empty():
    length = sum(piece.bbox().height() for piece in blocked.each())
    problems.append(f"{blocked.count()} obstructions on {len(blocked_tracks)} of {len(tracks)} reserved tracks, "
                    f"{um(length):.1f} um of track length")
    for piece in blocked.each():
        box = piece.bbox()
        problems.append(f"obstruction ({um(box.left):.3f} {um(box.bottom):.3f}) ({um(box.right):.3f} {um(box.top):.3f})")
judge("reserved met4 tracks free", problems)

# Fail on any
say(f"{'all checks pass' if not failures else 'failed: ' + ', '.join(failures)}")
report.close()
sys.exit(1 if failures else 0)
