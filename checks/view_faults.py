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


# Add a met4 obstruction on the reserved track at x = 76.82 um (m = 20), in the band between u_fac0 and
# u_evb, where the layout leaves the track free
lef = open(arguments.lef).read()
planted = "      RECT 76.670 500.000 76.970 510.000 ;\n"
track_lef, count = re.subn(r"(\n    LAYER met4 ;\n)", r"\1" + planted, lef, count=1)
if count != 1:
    fail("the abstract has no met4 obstructions to add to")
open(os.path.join(arguments.out, "track.lef"), "w").write(track_lef)
print("faults: track.lef has a met4 obstruction (76.670 500.000) (76.970 510.000) on a reserved track")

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

# Turn the first two-input AND of the netlist into an OR
netlist = open(arguments.netlist).read()
match = re.search(r"\n( *)sky130_fd_sc_hd__and2_(\d+) (\S+) \(", netlist)
if not match:
    fail("the netlist has no and2 cell")
netlist = netlist[:match.start()] + f"\n{match.group(1)}sky130_fd_sc_hd__or2_{match.group(2)} {match.group(3)} (" + \
    netlist[match.end():]
open(os.path.join(arguments.out, "netlist.v"), "w").write(netlist)
print(f"faults: netlist.v has {match.group(3)} as an OR")
