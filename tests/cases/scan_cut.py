#!/usr/bin/env python3
"""A scan chain cut between two flops in a copy of the routed netlist: one SI left open."""

import os
import re

SOURCE = "build/flow/6_final.v"
TARGET = "build/faults/scan_cut/6_final.v"

with open(SOURCE) as source:
    text = source.read()

# Scan flops with their SI and QN nets
flops = list(re.finditer(r"\bSDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
pin_nets = [dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(2))) for flop in flops]
driver_of = {pins["QN"]: flop.group(1) for flop, pins in zip(flops, pin_nets) if "QN" in pins}

# The first flop whose SI comes straight from another flop's QN
for flop, pins in zip(flops, pin_nets):
    if pins.get("SI") in driver_of and driver_of[pins["SI"]] != flop.group(1):
        break
else:
    raise SystemExit(f"scan_cut: no scan flop fed straight from another in {SOURCE}")

start, end = flop.span(2)
body = flop.group(2).replace(f".SI({pins['SI']})", ".SI()", 1)
text = text[:start] + body + text[end:]

os.makedirs(os.path.dirname(TARGET), exist_ok=True)
with open(TARGET, "w") as target:
    target.write(text)
print(f"scan_cut: {flop.group(1)} no longer takes SI from {driver_of[pins['SI']]} in {TARGET}")
