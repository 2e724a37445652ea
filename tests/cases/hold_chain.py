#!/usr/bin/env python3
"""A chain of delay cells, over 10% of the cell area, spliced behind the first hold buffer of the routed DEF.

The chain's cells are named as no repair names them, so the hold report must find them by their kind."""

import math
import os
import re

SOURCE = "build/flow/6_final.def"
TARGET = "build/faults/hold_chain/6_final.def"
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
BUFFER = "HB4xp67_ASAP7_75t_R"
SHARE = 0.12

# Cell sizes
sizes = {}
for name in LEFS:
    macro = None
    with open(os.path.join(LEF_DIR, name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])

with open(SOURCE) as source:
    lines = source.readlines()

# Cell and hold-repair areas as the hold report counts them: instances named hold* and delay cells, no
# taps, fillers, decaps or macros
cell_area = 0.0
hold_area = 0.0
first_hold = None
start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
end = lines.index("END COMPONENTS\n")
for line in lines[start + 1:end]:
    words = line.split()
    if words[:1] != ["-"] or words[2] not in sizes or re.match(r"^(TAPCELL|FILLER|DECAP)", words[2]):
        continue
    cell_area += sizes[words[2]]
    if words[1].startswith("hold") or words[2].startswith("HB"):
        hold_area += sizes[words[2]]
    if words[1].startswith("hold") and first_hold is None:
        first_hold = line
if first_hold is None:
    raise SystemExit(f"hold_chain: no hold buffer in {SOURCE}")

# Enough buffers to take the hold-repair cells to SHARE of the cell area
count = math.ceil((SHARE * cell_area - hold_area) / ((1 - SHARE) * sizes[BUFFER]))
driver = first_hold.split()[1]
x, y = re.search(r"PLACED \( (\d+) (\d+) \)", first_hold).groups()

# The first hold buffer now drives the chain, and the chain's last buffer drives its old net
nets_start = lines.index(next(line for line in lines if line.startswith("NETS ")))
pattern = re.compile(rf"\( {re.escape(driver)} Y \)")
moved = None
for index in range(nets_start + 1, len(lines)):
    if pattern.search(lines[index]):
        lines[index] = pattern.sub(f"( delay_chain_{count - 1} Y )", lines[index])
        moved = lines[index].split()[1]
        break
if moved is None:
    raise SystemExit(f"hold_chain: no net driven by {driver}")

cells = [f"    - delay_chain_{i} {BUFFER} + SOURCE TIMING + PLACED ( {x} {y} ) N ;\n" for i in range(count)]
nets = [f"    - delay_chain_net_0 ( {driver} Y ) ( delay_chain_0 A ) + USE SIGNAL ;\n"]
nets += [f"    - delay_chain_net_{i} ( delay_chain_{i - 1} Y ) ( delay_chain_{i} A ) + USE SIGNAL ;\n" for i in range(1, count)]

lines[start] = f"COMPONENTS {int(lines[start].split()[1]) + count} ;\n"
lines[nets_start] = f"NETS {int(lines[nets_start].split()[1]) + count} ;\n"
nets_end = lines.index("END NETS\n")
lines[nets_end:nets_end] = nets
lines[end:end] = cells

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
with open(TARGET, "w") as target:
    target.writelines(lines)
print(f"hold_chain: {count} {BUFFER} between {driver} and net {moved}, "
      f"{100 * (hold_area + count * sizes[BUFFER]) / (cell_area + count * sizes[BUFFER]):.1f}% of the cell area")
