#!/usr/bin/env python3
"""Block LEF with the L outline"""

import argparse
import re
import sys

ROUTING_LAYER = re.compile(r"M\d+$")


def fail(message):
    print(f"handoff_lef: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"handoff_lef: {message}", flush=True)


def read_outline(path):
    values = {}
    with open(path) as outline_file:
        for line in outline_file:
            words = line.split()
            if words:
                values[words[0]] = [int(word) for word in words[1:]]
    for key in ("dbu", "die", "notch"):
        if key not in values:
            fail(f"{path} has no '{key}' line")
    return values


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def l_rectangles(corner, die, dbu):
    """Two rectangles that cover the die less the northeast notch from corner"""
    x_low, y_low, x_high, y_high = die
    notch_x, notch_y = corner
    boxes = [(x_low, y_low, x_high, notch_y), (x_low, notch_y, notch_x, y_high)]
    return [" ".join(microns(value, dbu) for value in box) for box in boxes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--outline", required=True, help="outline.txt from flow/kanawha_ldc/handoff.tcl")
    parser.add_argument("--source", required=True, help="database named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline = read_outline(args.outline)
    dbu = outline["dbu"][0]
    die = outline["die"]
    with open(args.abstract) as abstract_file:
        lines = abstract_file.read().split("\n")
    step(f"read {args.abstract}, {len(lines)} lines")

    # Find the obstructions of the macro
    try:
        obs_start = lines.index("  OBS")
        obs_end = lines.index("  END", obs_start)
    except ValueError:
        fail("the abstract has no OBS section")
    die_rect = "RECT  " + " ".join(microns(value, dbu) for value in die) + " ;"

    # Cut the notch out of each whole-die obstruction, from the notch edges on every layer
    obstructions = []
    layer = None
    layers = []
    for line in lines[obs_start + 1:obs_end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.append(layer)
            obstructions.append(line)
        elif line.strip() == die_rect:
            for rectangle in l_rectangles(outline["notch"], die, dbu):
                obstructions.append(f"      RECT  {rectangle} ;")
        else:
            fail(f"unexpected obstruction line '{line.strip()}' on {layer}: expected the whole die")
    routing = [name for name in layers if ROUTING_LAYER.match(name)]
    step(f"cut the notch out of the obstructions on {' '.join(layers)}")

    # Describe the L on the overlap layer, last, so that a reader without that layer keeps the rest
    x_low, y_low, x_high, y_high = die
    notch_x, notch_y = outline["notch"]
    points = [(x_low, y_low), (x_high, y_low), (x_high, notch_y), (notch_x, notch_y), (notch_x, y_high), (x_low, y_high)]
    polygon = " ".join(f"{microns(x, dbu)} {microns(y, dbu)}" for x, y in points)
    obstructions += ["    LAYER OVERLAP ;", f"      POLYGON  {polygon} ;"]
    lines[obs_start + 1:obs_end] = obstructions

    # Define the overlap layer, which the kit's technology LEF leaves commented out
    try:
        units_end = lines.index("END UNITS")
    except ValueError:
        fail("the abstract has no UNITS section")
    lines[units_end + 1:units_end + 1] = ["", "LAYER OVERLAP", "  TYPE OVERLAP ;", "END OVERLAP"]

    # Prepend the header
    notch_width = microns(x_high - notch_x, dbu)
    notch_height = microns(y_high - notch_y, dbu)
    header = [
        "# Kanawha-LDC abstract",
        "#",
        f"# OpenROAD's write_abstract_lef -bloat_occupied_layers wrote it from {args.source}, and",
        "# scripts/handoff_lef.py cut the northeast notch",
        f"# ({notch_width} x {notch_height} um) out of every obstruction and drew the L outline on the OVERLAP layer.",
        f"# On {routing[0]} to {routing[-1]} the obstructions end at the notch edges, and no shape of the block lies in the notch.",
        "# The kit's technology LEF has no OVERLAP layer, so this file defines it. OpenROAD ignores a",
        "# layer defined in a cell library and warns once (ODB-0176) that OVERLAP is undefined when it",
        "# reads the outline, and keeps every other shape. KLayout takes the L as the cell's outline.",
    ]
    with open(args.out, "w") as out_file:
        out_file.write("\n".join(header + lines))
    step(f"wrote {args.out}")


if __name__ == "__main__":
    main()
