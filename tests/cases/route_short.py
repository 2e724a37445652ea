#!/usr/bin/env python3
"""A short in a copy of the ECO stage's DEF: one net's first M3 wire drawn again in the next routed net."""

import os
import re

SOURCE = "build/flow/5_3_eco.def"
TARGET = "build/faults/route_short/5_3_eco.def"

with open(SOURCE) as source:
    lines = source.readlines()

start = lines.index(next(line for line in lines if line.startswith("NETS ")))
wire = re.compile(r"^\s+\+ ROUTED (M3 \( \d+ \d+ \) \( \* \d+ \))\s*$")
donor = None
for index in range(start + 1, len(lines)):
    match = wire.match(lines[index])
    if donor is None and match:
        donor = (index, match.group(1))
    elif donor and lines[index].lstrip().startswith("+ ROUTED"):
        lines.insert(index + 1, f"      NEW {donor[1]}\n")
        break
else:
    raise SystemExit(f"route_short: no two routed nets with an M3 wire in {SOURCE}")

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
with open(TARGET, "w") as target:
    target.writelines(lines)
print(f"route_short: the wire {donor[1]} of the net above line {donor[0] + 1} drawn again in the next net in {TARGET}")
