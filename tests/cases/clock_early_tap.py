#!/usr/bin/env python3
"""Payload bank 0's clock pin moved from its leaf buffer up to the net below the root gate, in a copy of the routed DEF."""

import os
import re

SOURCE = "build/flow/6_final.def"
TARGET = "build/faults/clock_early_tap/6_final.def"
MACRO = "u_buffer.g_payload\\[0\\].u_bank.u_macro"

with open(SOURCE) as source:
    lines = source.readlines()

# Masters, and each net's pins as far as its first property
masters = {}
pins = {}
where = {}
net = None
in_head = False
section = None
for index, line in enumerate(lines):
    words = line.split()
    if line.startswith(("COMPONENTS ", "NETS ")):
        section = words[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and words[:1] == ["-"]:
        masters[words[1]] = words[2]
    elif section == "NETS":
        if words[:1] == ["-"]:
            net = words[1]
            pins[net] = []
            in_head = True
        if in_head:
            head = line.split(" + ")[0].split(";")[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                pins[net].append((inst, pin))
                where[(inst, pin)] = (net, index)
            if " + " in line or ";" in line:
                in_head = False

# Up the tree through buffers to the gate at its root
def driver(net):
    return next((inst for inst, pin in pins[net] if pin in ("Y", "GCLK")), None)

leaf = where[(MACRO, "clk")][0]
tap = leaf
while True:
    upper = where.get((driver(tap), "A"), (None, None))[0]
    if upper is None or not re.match(r"^(BUF|HB)", masters.get(driver(upper), "")):
        break
    tap = upper
if tap == leaf:
    raise SystemExit(f"clock_early_tap: no buffer above the leaf {leaf} of {MACRO}")

# Move the pin
_, leaf_index = where[(MACRO, "clk")]
lines[leaf_index] = lines[leaf_index].replace(f" ( {MACRO} clk )", "", 1)
_, tap_index = where[(driver(tap), "Y")]
lines[tap_index] = lines[tap_index].replace(f"( {driver(tap)} Y )", f"( {driver(tap)} Y ) ( {MACRO} clk )", 1)

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
with open(TARGET, "w") as target:
    target.writelines(lines)
print(f"clock_early_tap: {MACRO} clk moved from {leaf} to {tap}, driven by {driver(tap)} {masters[driver(tap)]}")
