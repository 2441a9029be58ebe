#!/usr/bin/env python3
"""Abstract whose M3 obstruction reaches 0.27 um into the notch"""

import re
import sys

# Copy the good abstract, moving the top edge of the first M3 rectangle 0.27 um up into the notch
source, target = sys.argv[1], sys.argv[2]
with open(source) as source_file:
    lines = source_file.read().split("\n")
if "  OBS" not in lines:
    print(f"handoff_lef_notch_bad: no OBS section in {source}")
    sys.exit(1)
layer = None
done = False
for index in range(lines.index("  OBS") + 1, len(lines)):
    line = lines[index]
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif layer == "M3" and words[:1] == ["RECT"] and not done:
        x_low, y_low, x_high, y_high = (float(word) for word in words[1:5])
        lines[index] = re.sub(r"RECT\s.*;", f"RECT  {x_low:g} {y_low:g} {x_high:g} {y_high + 0.27:g} ;", line)
        print(f"handoff_lef_notch_bad: M3 rectangle {x_low:g} {y_low:g} {x_high:g} {y_high:g} now reaches y {y_high + 0.27:g}")
        done = True
if not done:
    print(f"handoff_lef_notch_bad: no M3 obstruction in {source}")
    sys.exit(1)
with open(target, "w") as target_file:
    target_file.write("\n".join(lines))
print(f"handoff_lef_notch_bad: wrote {target}")
