#!/usr/bin/env python3
"""Netlist with the clock gate of lanes 8 to 11 held open"""

import re
import sys

# Copy the netlist with the enable of that gate cell tied to 1
source, target = sys.argv[1], sys.argv[2]
with open(source) as source_file:
    text = source_file.read()
cell = re.compile(r"(\\u_spread_array\.quad_slice\[2\]\.u_clock_gate\.u_cell\s+\((?:(?!\);).)*?\.ENA\()([^()]*?)(\))", re.S)
text, tied = cell.subn(r"\g<1>1'b1\g<3>", text)
if tied != 1:
    print(f"clock_gate_netlist_bad: the enable of u_spread_array.quad_slice[2].u_clock_gate.u_cell found {tied} times in {source}")
    sys.exit(1)
with open(target, "w") as target_file:
    target_file.write(text)
print(f"clock_gate_netlist_bad: wrote {target} with the enable of lanes 8 to 11's clock gate tied to 1")
