#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 28.0

if len(sys.argv) != 2:
    sys.exit("usage: check_vt_share.py NETLIST.v")

with open(sys.argv[1]) as handle:
    text = handle.read()

# standard cells by threshold flavour; fill, taps and decaps are not logic
flavours = {"R": 0, "L": 0, "SL": 0}
for flavour in re.findall(r"^\s*\w+_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", text, re.M):
    flavours[flavour] += 1
for filler in re.findall(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)\s", text, re.M):
    flavours[filler] -= 1

cells = sum(flavours.values())
if cells == 0:
    sys.exit(f"check_vt_share: no standard cells in {sys.argv[1]}")
share = 100.0 * flavours["SL"] / cells
print(f"cells {cells}: R {flavours['R']}, L {flavours['L']}, SL {flavours['SL']} ({share:.1f}% SLVT, limit {LIMIT_PCT:.0f}%)")
if share > LIMIT_PCT:
    print("check_vt_share: SLVT share over the limit")
    sys.exit(1)
