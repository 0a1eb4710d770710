#!/usr/bin/env python3
"""The base layout at the eco port budgets: the eco stage times the routed base database
against the eco budgets before it changes anything, and prints one line per port group:

  eco timing base <group> setup slow <slack in ps> hold fast <slack in ps>

Every group must be there with both slacks at or above zero."""
import re
import sys

GROUPS = ["all", "desc_in", "rel_out", "through_out"]

if len(sys.argv) != 2:
    sys.exit("usage: check_eco_budgets.py ECO_REPORT")

pattern = re.compile(r"^eco timing base\s+(\S+)\s+setup slow\s+(-?\d+(?:\.\d+)?)\s+hold fast\s+(-?\d+(?:\.\d+)?)\s*$")
found = {}
with open(sys.argv[1]) as handle:
    for line in handle:
        if not line.startswith("eco timing base ") or " tns " in line:
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"check_eco_budgets: cannot read: {line.rstrip()}")
        group, setup, hold = match.groups()
        found[group] = (float(setup), float(hold))

missing = [group for group in GROUPS if group not in found]
if missing:
    sys.exit(f"check_eco_budgets: no timing for {', '.join(missing)} in {sys.argv[1]}")

misses = 0
for group in GROUPS:
    setup, hold = found[group]
    verdict = "met" if setup >= 0 and hold >= 0 else "missed"
    print(f"base layout at eco budgets, {group}: setup {setup:+.1f} ps (slow), hold {hold:+.1f} ps (fast), {verdict}")
    misses += verdict == "missed"
if misses:
    sys.exit(f"check_eco_budgets: {misses} port groups miss the eco budgets on the base layout")
