#!/usr/bin/env python3
"""Every logic cell of the routed DEF swapped to its SLVT twin, in a copy, for the cell report."""

import os
import re

SOURCE = "build/flow/6_final.def"
TARGET = "build/faults/slvt_swap/6_final.def"

# Same footprint and pins in every threshold voltage, so only the master's name changes
cell = re.compile(r"^(\s+- \S+ )(?!TAPCELL|FILLER|DECAP)(\S+_ASAP7_75t_)(L|R)( )")

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
swapped = 0
in_components = False
with open(SOURCE) as source, open(TARGET, "w") as target:
    for line in source:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            line, count = cell.subn(r"\1\2SL\4", line)
            swapped += count
        target.write(line)

if not swapped:
    raise SystemExit(f"slvt_swap: no LVT or RVT cell in {SOURCE}")
print(f"slvt_swap: {swapped} cells swapped to SLVT in {TARGET}")
