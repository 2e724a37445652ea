#!/usr/bin/env python3
"""Payload bank 0 turned to R180 in a copy of the placed DEF, for the floorplan check."""

import os

SOURCE = "build/flow/3_3_place.def"
TARGET = "build/faults/macro_turned/3_3_place.def"
MACRO = "u_buffer.g_payload\\[0\\].u_bank.u_macro "

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
turned = 0
with open(SOURCE) as source, open(TARGET, "w") as target:
    for line in source:
        # R180 is S in DEF; the placement point stays the lower left corner of the box
        if line.lstrip().startswith("- " + MACRO) and "+ FIXED" in line:
            words = line.split()
            words[-2] = "S"
            line = "    " + " ".join(words) + "\n"
            turned += 1
        target.write(line)

if turned != 1:
    raise SystemExit(f"macro_turned: found {turned} placements of {MACRO.strip()} in {SOURCE}")
print(f"macro_turned: {MACRO.strip()} turned to S in {TARGET}")
