#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: damage_netlist.py NETLIST.v DAMAGED.v")

with open(sys.argv[1]) as handle:
    text = handle.read()

# the first AND2 of the logic becomes an OR2; spare cells drive nothing and are passed by
for match in re.finditer(r"^(\s*)AND2x2(_ASAP7_75t_\w+\s+)(\S+)(\s*\()", text, re.M):
    if not match.group(3).startswith("spare_"):
        break
else:
    sys.exit("damage_netlist: no AND2x2 outside the spare cells in " + sys.argv[1])

damaged = match.group(1) + "OR2x2" + match.group(2) + match.group(3) + match.group(4)
with open(sys.argv[2], "w") as handle:
    handle.write(text[:match.start()] + damaged + text[match.end():])
print(f"damage_netlist: {match.group(3)} changed from AND2x2 to OR2x2")
