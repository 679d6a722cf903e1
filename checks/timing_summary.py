# Timing views summary
import csv
import glob
import os
import re
import sys

folder, record, top = sys.argv[1:4]
tolerance = 0.002
failed = False

# Collect the layout's worst slacks and the model comparisons of every run
worst = {}
for path in sorted(glob.glob(os.path.join(folder, "layout_*.txt"))):
    run = os.path.basename(path)[len("layout_"):-len(".txt")]
    for line in open(path):
        words = line.split()
        if words[0] == "worst":
            worst.setdefault(run, {})[words[1]] = float(words[2])
verdicts = {}
for path in sorted(glob.glob(os.path.join(folder, "model_*.log"))):
    run, compare = re.match(r"model_(.+)_(plain|derated)\.log$", os.path.basename(path)).groups()
    text = open(path).read()
    verdicts[(run, compare)] = "pass" if "timing: every port group within" in text else "FAIL"

# Print one row a run
print(f"timing: {'run':<20} {'setup':>9} {'hold':>9} {'model, plain':>13} {'model, derated':>15}")
for run in sorted(worst):
    print(f"timing: {run:<20} {worst[run]['max']:9.4f} {worst[run]['min']:9.4f} "
          f"{verdicts.get((run, 'plain'), 'none'):>13} {verdicts.get((run, 'derated'), 'none'):>15}")
if not worst:
    print("timing: no layout runs found")
    sys.exit(1)

# Hold the worst setup and hold slack over all runs to the sign-off record
figures = {row["figure"]: float(row["value"]) for row in csv.DictReader(open(record)) if row["name"] == top}
for figure, side in (("setup_slack_ns", "max"), ("hold_slack_ns", "min")):
    measured = min(values[side] for values in worst.values())
    recorded = figures.get(figure)
    state = "pass" if recorded is not None and abs(measured - recorded) <= tolerance else "FAIL"
    failed |= state == "FAIL"
    print(f"timing: {figure}: views {measured:.4f}, sign-off record {recorded}, {state}")
sys.exit(1 if failed else 0)
