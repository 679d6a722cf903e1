# Damaged copies of the views
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
os.makedirs(os.path.join(arguments.out, "lib"), exist_ok=True)


def fail(text):
    print(f"faults: {text}")
    sys.exit(1)


# Add a met4 obstruction of 10 um on the first reserved track stretch from x = 76.82 um (m = 20) east that the
# abstract leaves free, outside the macro outlines and the keep-out, and write its coordinates for the check's
# report to name
lef = open(arguments.lef).read()
obstructions = re.search(r"\n  OBS\n(.*?)\n  END", lef, re.S)
if not obstructions:
    fail("the abstract has no obstructions")
met4_rects = []
layer = None
for line in obstructions.group(1).split("\n"):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer == "met4":
        met4_rects.append(tuple(float(value) for value in words[1:5]))
if not met4_rects:
    fail("the abstract has no met4 obstructions")
die = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", lef)
width, height = float(die.group(1)), float(die.group(2))
spot = None
for track in range(20, int((width - 3.22) / 3.68) + 1):
    x = 3.22 + 3.68 * track
    for step in range(2, int(height / 10) - 2):
        box = (x - 0.15, step * 10.0, x + 0.15, step * 10.0 + 10.0)
        if not any(a0 < box[2] and box[0] < a1 and b0 < box[3] and box[1] < b1 for a0, b0, a1, b1 in met4_rects):
            spot = box
            break
    if spot:
        break
if not spot:
    fail("the abstract leaves no reserved track stretch of 10 um free")
planted = "      RECT %.3f %.3f %.3f %.3f ;\n" % spot
track_lef, count = re.subn(r"(\n    LAYER met4 ;\n)", r"\1" + planted, lef, count=1)
if count != 1:
    fail("the abstract has no met4 obstructions to add to")
open(os.path.join(arguments.out, "track.lef"), "w").write(track_lef)
named = "obstruction (%.3f %.3f) (%.3f %.3f)" % spot
open(os.path.join(arguments.out, "track.txt"), "w").write(named + "\n")
print(f"faults: track.lef has a met4 {named} on a reserved track")

# Move the pin s_axis_tvalid one row north
match = re.search(r"(  PIN s_axis_tvalid\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;)", lef, re.S)
if not match:
    fail("the abstract has no pin s_axis_tvalid")
x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
moved = f"{x0:g} {y0 + 2.72:.2f} {x1:g} {y1 + 2.72:.2f}"
pin_lef = lef[:match.start(2)] + moved + lef[match.end(5):]
open(os.path.join(arguments.out, "pin.lef"), "w").write(pin_lef)
print(f"faults: pin.lef has s_axis_tvalid at {moved}")

# Make the setup arc of s_axis_tvalid 1 ns longer at every corner
for corner in arguments.corners.split():
    name = f"{arguments.top}_{corner}.lib"
    text = open(os.path.join(arguments.lib_dir, name)).read()
    pin = re.search(r'pin\("s_axis_tvalid"\) \{.*?timing_type : setup_rising;(.*?)\n      \}', text, re.S)
    if not pin:
        fail(f"{name} has no setup arc on s_axis_tvalid")
    arc = re.sub(r'values\("(-?[\d.]+)"\)', lambda value: f'values("{float(value.group(1)) + 1.0:.5f}")', pin.group(1))
    text = text[:pin.start(1)] + arc + text[pin.end(1):]
    open(os.path.join(arguments.out, "lib", name), "w").write(text)
    print(f"faults: lib/{name} has the setup arc of s_axis_tvalid 1 ns longer")

# Turn the first two-input AND that reads an ingress register into an OR. Its effect reaches the event
# buffer's pins a few cycles after the ports are driven, so a bounded search finds the difference; a gate deep
# in the sequencer acts only thousands of cycles into an event, and the equivalence check left such a copy
# undecided.
netlist = open(arguments.netlist).read()
match = None
for candidate in re.finditer(r"\n( *)sky130_fd_sc_hd__and2_(\d+) (\S+) \((.*?)\);", netlist, re.S):
    if re.search(r"\.[AB]\(\\u_ingress\.", candidate.group(4)):
        match = candidate
        break
if not match:
    fail("the netlist has no and2 cell that reads an ingress register")
netlist = netlist[:match.start()] + f"\n{match.group(1)}sky130_fd_sc_hd__or2_{match.group(2)} {match.group(3)} (" + \
    netlist[match.start(4):]
open(os.path.join(arguments.out, "netlist.v"), "w").write(netlist)
print(f"faults: netlist.v has {match.group(3)} as an OR")
