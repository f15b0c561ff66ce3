#!/usr/bin/env python3
# deliberate test bug for the scan shift simulation: the chip enable of the
# base-matrix SRAM is driven by scan_en in the final netlist, so the macro
# is selected in every shift cycle

import os
import re
from pathlib import Path

netlist = Path(os.environ.get("FAULT_BUILD", "build"), "flow/final.v")
text = netlist.read_text()
instance = re.search(r"^\s*fakeram\w*\s+\\u_base_mem\.u_ram\s+\((.*?)\);", text, re.S | re.M)
body = instance.group(0)
broken, count = re.subn(r"\.ce_in\([^()]*\)", ".ce_in(scan_en)", body, count=1)
assert count == 1 and broken != body
netlist.write_text(text[:instance.start()] + broken + text[instance.end():])
print("ce_in of u_base_mem.u_ram tied to scan_en")
