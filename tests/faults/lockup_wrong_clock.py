# Deliberate test bug: a lockup latch clocked by the capturing flop's clock
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instances = re.findall(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\\?\S+)\s*\(([^;]*)\);", text)

# Find the first lockup latch and the flop that its output feeds
latch = next((name, body) for master, name, body in instances if name.startswith("scan_lockup_"))
latch_name, latch_body = latch
latch_output = re.search(r"\.Q\(([^)]*)\)", latch_body).group(1).strip()


# Follow a net through buffers, inverter pairs and delay cells, which repair may put between the latch and
# the flop
def captured_by(net, depth=0):
    for master, name, body in instances:
        if re.search(r"\.SCD\(\s*" + re.escape(net) + r"\s*\)", body):
            return body
    for master, name, body in instances:
        if depth < 8 and re.search(r"__(buf|bufbuf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", master) and \
                re.search(r"\.A\(\s*" + re.escape(net) + r"\s*\)", body):
            found = captured_by(re.search(r"\.[XY]\(([^)]*)\)", body).group(1).strip(), depth + 1)
            if found:
                return found
    return None


capture = captured_by(latch_output)
if capture is None:
    sys.exit(f"lockup wrong clock: no scan flop takes {latch_name}'s output")
capture_clock = re.search(r"\.CLK\(([^)]*)\)", capture).group(1).strip()

# Clock the latch from the capturing flop's clock net instead of the launching one
pattern = re.compile(r"(\b" + re.escape(latch_name) + r"\s*\([^;]*?\.GATE_N\()([^)]*)(\))", re.S)
text, count = pattern.subn(lambda match: match.group(1) + capture_clock + match.group(3), text)
if count != 1:
    sys.exit(f"lockup wrong clock: found {count} latches named {latch_name}")
open(target, "w").write(text)
print(f"lockup wrong clock: {latch_name} now clocked by {capture_clock} in {target}")
