#!/usr/bin/env python3
"""The hand-off views in a copy, with the SS model's setup of apb_psel made 60 ps shorter than the layout's."""

import os
import re
import shutil

SOURCE = "build/handoff"
TARGET = "build/faults/model_timing/handoff"
SHIFT_PS = 60.0

# The check reads only the size and head of the netlist, GDS and SPEF, so these stay links
LINKED = ["minehead_iwf.v", "minehead_iwf.gds", "minehead_iwf.spef"]
COPIED = ["minehead_iwf.lef", "func_loads.sdc", "func_views.sdc", "minehead_iwf_func.sdc", "minehead_iwf_shift.sdc",
          "minehead_iwf.pins.txt"] + [
    f"{kind}_{corner}{suffix}"
    for corner in ("SS", "TT", "FF")
    for kind, suffix in (("minehead_iwf", ".lib"), ("port_timing", ".txt"))
]

shutil.rmtree(TARGET, ignore_errors=True)
os.makedirs(TARGET)
for name in COPIED:
    shutil.copy(os.path.join(SOURCE, name), os.path.join(TARGET, name))
for name in LINKED:
    if not os.path.exists(os.path.join(SOURCE, name)):
        raise SystemExit(f"model_timing: {SOURCE}/{name} missing")
    os.symlink(os.path.relpath(os.path.join(SOURCE, name), TARGET), os.path.join(TARGET, name))

# Setup arc of apb_psel: the pin's block up to the next pin, then its setup_rising timing group
library = os.path.join(TARGET, "minehead_iwf_SS.lib")
text = open(library).read()
pin = re.search(r'\n    pin\("apb_psel"\) \{\n(.*?)\n    \}\n', text, re.S)
if not pin:
    raise SystemExit(f"model_timing: no pin apb_psel in {library}")
setup = re.search(r"timing_type : setup_rising;\n(.*?)\n      \}", pin.group(1), re.S)
if not setup:
    raise SystemExit(f"model_timing: apb_psel has no setup_rising arc in {library}")


def shorter(match):
    values = [float(value) - SHIFT_PS for value in match.group(1).split(",")]
    return 'values("' + ",".join(f"{value:.5f}" for value in values) + '")'


arc, count = re.subn(r'values\("([^"]*)"\)', shorter, setup.group(1))
if count != 2:
    raise SystemExit(f"model_timing: {count} value lines in the setup arc of apb_psel, expected 2")
start = pin.start(1) + setup.start(1)
text = text[:start] + arc + text[start + len(setup.group(1)):]
open(library, "w").write(text)
print(f"model_timing: setup of apb_psel {SHIFT_PS:.0f} ps shorter in {library}")
