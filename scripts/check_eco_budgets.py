#!/usr/bin/env python3
"""Both layouts at the eco port budgets: the eco stage times the routed base database
against the eco budgets before it changes anything, and the eco database again after each
change, extracted, and prints one line per port group and timing:

  eco timing <label> <group> setup slow <slack in ps> hold fast <slack in ps>

The base layout (label base) and the eco layout (the last label) must have every group
with both slacks at or above zero."""
import re
import sys

GROUPS = ["all", "desc_in", "rel_out", "through_out"]

if len(sys.argv) != 2:
    sys.exit("usage: check_eco_budgets.py ECO_REPORT")

pattern = re.compile(r"^eco timing (\S+)\s+(\S+)\s+setup slow\s+(-?\d+(?:\.\d+)?)\s+hold fast\s+(-?\d+(?:\.\d+)?)\s*$")
timings = {}
with open(sys.argv[1]) as handle:
    for line in handle:
        if not line.startswith("eco timing ") or " tns " in line:
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"check_eco_budgets: cannot read: {line.rstrip()}")
        label, group, setup, hold = match.groups()
        timings.setdefault(label, {})[group] = (float(setup), float(hold))

labels = list(timings)
if "base" not in timings or labels[-1] == "base":
    sys.exit(f"check_eco_budgets: {sys.argv[1]} needs the base layout's timing and the eco layout's after it")

misses = 0
for layout, label in (("base layout", "base"), ("eco layout", labels[-1])):
    missing = [group for group in GROUPS if group not in timings[label]]
    if missing:
        sys.exit(f"check_eco_budgets: no timing for {', '.join(missing)} under {label} in {sys.argv[1]}")
    for group in GROUPS:
        setup, hold = timings[label][group]
        verdict = "met" if setup >= 0 and hold >= 0 else "missed"
        print(f"{layout} ({label}) at eco budgets, {group}: setup {setup:+.1f} ps (slow), hold {hold:+.1f} ps (fast), {verdict}")
        misses += verdict == "missed"
if misses:
    sys.exit(f"check_eco_budgets: {misses} port groups miss the eco budgets")
