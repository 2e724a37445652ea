#!/usr/bin/env python3
"""A copy of the routed DEF that ends halfway through its nets, as a write cut short would leave it."""

import os

SOURCE = "build/flow/6_final.def"
TARGET = "build/faults/def_cut/6_final.def"

with open(SOURCE) as source:
    lines = source.readlines()

starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
if len(starts) != 1 or len(ends) != 1 or ends[0] - starts[0] < 100:
    raise SystemExit(f"def_cut: {SOURCE} has no single NETS section")

# Cut inside a net's wiring, away from a statement's end
cut = (starts[0] + ends[0]) // 2
while lines[cut].rstrip().endswith(";"):
    cut += 1

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
with open(TARGET, "w") as target:
    target.writelines(lines[:cut])
print(f"def_cut: {TARGET} ends at line {cut} of {len(lines)}, inside the NETS section")
