#!/usr/bin/env python3
"""The floorplan's top tenth of rows removed in a copy, as a core made too short for the netlist."""

import os

SOURCE = "build/flow/2_1_floorplan.def"
TARGET = "build/faults/core_cut/2_1_floorplan.def"

with open(SOURCE) as source:
    lines = source.readlines()

# The macros stand at the south edge, so the rows taken are free of them
rows = [line for line in lines if line.startswith("ROW ")]
heights = sorted({int(line.split()[4]) for line in rows})
cut = heights[len(heights) - len(heights) // 10]
kept = [line for line in lines if not (line.startswith("ROW ") and int(line.split()[4]) >= cut)]

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
with open(TARGET, "w") as target:
    target.writelines(kept)
print(f"core_cut: {len(lines) - len(kept)} of {len(rows)} rows removed from y = {cut} up in {TARGET}")
