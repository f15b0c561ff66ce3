#!/usr/bin/env python3
# deliberate test bug for the scan shift simulation: chain 2 is cut halfway
# in the final netlist, where one flop takes its scan input from a constant

import os
import re
from pathlib import Path

chain = 2
listing = Path(os.environ.get("FAULT_BUILD", "build"), "flow/scan_chains_cts.txt").read_text().splitlines()
start = next(i for i, line in enumerate(listing) if line.startswith(f"chain {chain} "))
length = int(listing[start].split()[-3])
flop = listing[start + 1 + length // 2].split()[1]
name = re.sub(r"\\(.)", r"\1", flop)

netlist = Path(os.environ.get("FAULT_BUILD", "build"), "flow/final.v")
text = netlist.read_text()
instance = re.search(rf"^\s*SDF\w*\s+{re.escape(chr(92) + name + ' ')}\s*\((.*?)\);", text, re.S | re.M)
body = instance.group(0)
broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", body, count=1)
assert count == 1 and broken != body
netlist.write_text(text[:instance.start()] + broken + text[instance.end():])
print(f"scan input of {name}, flop {length // 2} of chain {chain}, tied low")
