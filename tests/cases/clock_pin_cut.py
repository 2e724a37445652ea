#!/usr/bin/env python3
"""One register's clock pin taken off its clock net in a copy of the placed DEF, for the placed stage's check."""

import os
import re

SOURCE = "build/flow/3_2_global_place.def"
TARGET = "build/faults/clock_pin_cut/3_2_global_place.def"

with open(SOURCE) as source:
    lines = source.readlines()

# The first register clock pin of the nets section; a pin left on no net has no clock
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
pin = re.compile(r"\( (\S+\$_\w*DFF\w*) CLK \) ")
for index in range(start + 1, len(lines)):
    match = pin.search(lines[index])
    if match:
        lines[index] = lines[index].replace(match.group(0), "", 1)
        register = match.group(1)
        break
else:
    raise SystemExit(f"clock_pin_cut: no register clock pin on a net in {SOURCE}")

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
with open(TARGET, "w") as target:
    target.writelines(lines)
print(f"clock_pin_cut: the clock pin of {register} left on no net in {TARGET}")
