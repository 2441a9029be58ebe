#!/usr/bin/env python3
"""Netlist with one clock gate held closed"""

import argparse
import re
import sys


def say(message):
    print(f"gate_held_closed: {message}", flush=True)


parser = argparse.ArgumentParser(description="Copy a netlist with the ENA and SE pins of one clock gate tied to 0")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("gate", help="instance name of the clock-gate cell, without the escape")
arguments = parser.parse_args()

with open(arguments.source) as source_file:
    text = source_file.read()

# Find the gate cell
instance = re.compile(r"^(\s*(\w+)\s+\\?" + re.escape(arguments.gate) + r"\s*\()(.*?)(\)\s*;)", re.S | re.M)
found = list(instance.finditer(text))
if len(found) != 1:
    say(f"FAIL {arguments.gate} found {len(found)} times in {arguments.source}")
    sys.exit(1)
match = found[0]
if not match[2].startswith("ICG"):
    say(f"FAIL {arguments.gate} is a {match[2]}, not a clock-gate cell")
    sys.exit(1)

# Tie its functional and test enables to 0
body = match[3]
for pin in ("ENA", "SE"):
    body, tied = re.subn(r"(\." + pin + r"\s*\()\s*(\\\S+\s|[^()]*?)\s*(\))", r"\g<1>1'b0\g<3>", body)
    if tied != 1:
        say(f"FAIL the {pin} pin of {arguments.gate} found {tied} times")
        sys.exit(1)
text = text[:match.start(3)] + body + text[match.end(3):]

with open(arguments.target, "w") as target_file:
    target_file.write(text)
say(f"wrote {arguments.target} with ENA and SE of {arguments.gate} ({match[2]}) tied to 1'b0")
