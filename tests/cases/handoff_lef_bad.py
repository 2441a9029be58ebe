#!/usr/bin/env python3
"""Abstract with a pin removed"""

import re
import sys

# Copy the good abstract without the pin drive_data[5]
source, target = sys.argv[1], sys.argv[2]
with open(source) as source_file:
    text = source_file.read()
pin = re.compile(r"^  PIN drive_data\[5\]\n.*?^  END drive_data\[5\]\n", re.M | re.S)
text, removed = pin.subn("", text)
if removed != 1:
    print(f"handoff_lef_bad: pin drive_data[5] not found in {source}")
    sys.exit(1)
with open(target, "w") as target_file:
    target_file.write(text)
print(f"handoff_lef_bad: wrote {target} without the pin drive_data[5]")
