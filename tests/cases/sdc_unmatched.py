#!/usr/bin/env python3
"""The functional constraints in a copy with one more input delay, on a port that the block doesn't have."""

import os

SOURCE = "constraints/func.sdc"
TARGET = "build/faults/sdc_unmatched/func.sdc"

with open(SOURCE) as source:
    text = source.read()

# An AXI4-Stream side-band input that the packet interface leaves out
text += "\nset_input_delay 500 -clock clk_pkt [get_ports pkt_tuser]\n"

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
with open(TARGET, "w") as target:
    target.write(text)
print(f"sdc_unmatched: an input delay on pkt_tuser added in {TARGET}")
