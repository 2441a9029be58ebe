#!/usr/bin/env python3
"""Workload activity without the registers"""

import re
import sys

# Read the register names of the netlist's flops
source, netlist, target = sys.argv[1], sys.argv[2], sys.argv[3]
registers = set()
with open(netlist) as netlist_file:
    for line in netlist_file:
        match = re.match(r"\s*(?:SDFH|DFF)\w*_ASAP7_75t_\w+\s+\\?(\S+)", line)
        if match and "$" in match[1]:
            registers.add(match[1].split("$")[0])
if not registers:
    print(f"power_estimate_no_registers: no flop in {netlist}")
    sys.exit(1)

# Copy the activity file without the nets that carry those names
scopes = []
kinds = []
dropped = 0
with open(source) as saif, open(target, "w") as out:
    for line in saif:
        text = line.strip()
        if text.startswith("(INSTANCE "):
            scopes.append(text.split()[1])
            kinds.append("instance")
        elif text == "(NET":
            kinds.append("net")
        elif text == ")" and kinds:
            if kinds.pop() == "instance":
                scopes.pop()
        elif text.startswith("(") and "(T0 " in text:
            name = ".".join(scopes[2:] + [text[1:].split()[0].replace("\\", "")])
            if name in registers:
                dropped += 1
                continue
        out.write(line)
if dropped == 0:
    print(f"power_estimate_no_registers: {source} names none of the {len(registers)} registers")
    sys.exit(1)
print(f"power_estimate_no_registers: wrote {target} without {dropped} register bits of {netlist}")
