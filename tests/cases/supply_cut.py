#!/usr/bin/env python3
"""The cells' ground pins left off VSS in a copy of the placed DEF, as a missing global connection leaves them."""

import os

SOURCE = "build/flow/3_2_global_place.def"
TARGET = "build/faults/supply_cut/3_2_global_place.def"
CONNECTION = "- VSS ( PIN VSS ) ( * VSS ) "

with open(SOURCE) as source:
    lines = source.readlines()

cut = [index for index, line in enumerate(lines) if line.lstrip().startswith(CONNECTION)]
if len(cut) != 1:
    raise SystemExit(f"supply_cut: found {len(cut)} lines that connect every VSS pin in {SOURCE}")
lines[cut[0]] = lines[cut[0]].replace("( * VSS ) ", "", 1)

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
with open(TARGET, "w") as target:
    target.writelines(lines)
print(f"supply_cut: the connection of every VSS pin taken off line {cut[0] + 1} in {TARGET}")
