#!/usr/bin/env python3
"""Copy of a netlist without the scan_out port, whose bits become inner wires, for eqcheck."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,", "", header)
body = text[header_end:]
body = re.sub(r"\boutput\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", body)
open(target, "w").write(header + body)
