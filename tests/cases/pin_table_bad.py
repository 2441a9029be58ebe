#!/usr/bin/env python3
"""Bad LEFs for the pin table"""

import argparse
import re
import sys
from decimal import Decimal

CASES = ("moved_removed", "extra_resized", "truncated", "malformed")


def step(message):
    print(f"pin_table_bad: {message}", flush=True)


def fail(message):
    step(f"FAIL, {message}")
    sys.exit(1)


def pin_block(text, name):
    pattern = re.compile(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", re.M | re.S)
    blocks = list(pattern.finditer(text))
    if len(blocks) != 1:
        fail(f"found pin {name} {len(blocks)} times, expected once")
    return blocks[0]


def only_rectangle(block, name):
    rectangles = re.findall(r"^ +RECT +(\S+) (\S+) (\S+) (\S+) ;$", block, re.M)
    layers = re.findall(r"^ +LAYER (\S+) ;$", block, re.M)
    if len(rectangles) != 1 or len(layers) != 1:
        fail(f"pin {name} has {len(rectangles)} rectangles on {len(layers)} layers, expected one")
    return layers[0], [Decimal(value) for value in rectangles[0]]


def read_pitches(path):
    pitches = {}
    with open(path) as tracks_file:
        for line in tracks_file:
            words = line.split()
            if words[:1] == ["make_tracks"] and words[1] not in pitches:
                options = dict(zip(words[2::2], words[3::2]))
                pitches[words[1]] = (Decimal(options["-x_pitch"]), Decimal(options["-y_pitch"]))
    if not pitches:
        fail(f"no make_tracks line in {path}")
    return pitches


def text_of(values):
    return " ".join(f"{value:.3f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="a good LEF")
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--tracks", required=True, help="make_tracks.tcl of the derived stack")
    parser.add_argument("--move", default="stats_data[17]")
    parser.add_argument("--remove", default="pred_data[40]")
    parser.add_argument("--extra", default="pred_data[64]")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expected", required=True, help="the lines that the compare must print")
    args = parser.parse_args()

    with open(args.lef) as lef_file:
        text = lef_file.read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    if not size:
        fail(f"no SIZE in {args.lef}")
    width, height = Decimal(size[1]), Decimal(size[2])
    moved = pin_block(text, args.move)
    layer, box = only_rectangle(moved[0], args.move)
    step(f"read {args.lef}: pin {args.move} on {layer} at {text_of(box)}")

    # Move one pin by one track along its edge and remove another
    if args.case == "moved_removed":
        x_pitch, y_pitch = read_pitches(args.tracks)[layer]
        on_side = box[0] == 0 or box[2] == width
        shift = [0, y_pitch, 0, y_pitch] if on_side else [x_pitch, 0, x_pitch, 0]
        new_box = [value + offset for value, offset in zip(box, shift)]
        old_line = f"RECT  {' '.join(str(value) for value in box)} ;"
        block = moved[0].replace(old_line, f"RECT  {text_of(new_box)} ;")
        if block == moved[0]:
            fail(f"could not find '{old_line}' in pin {args.move}")
        text = text[:moved.start()] + block + text[moved.end():]
        removed = pin_block(text, args.remove)
        direction = re.search(r"DIRECTION (\S+) ;", removed[0])[1]
        use = re.search(r"USE (\S+) ;", removed[0])[1]
        text = text[:removed.start()] + text[removed.end():]
        expected = [
            f"CHANGED pin {args.move} rectangles: port 1 {layer} {text_of(box)} in the table, port 1 {layer} {text_of(new_box)} in the LEF",
            f"MISSING pin {args.remove} ({direction} {use})",
            "FAIL, 2 differences",
        ]
        step(f"moved pin {args.move} by one {layer} track to {text_of(new_box)} and removed pin {args.remove}")

    # Add a copy of a pin under a new name and widen the macro by one site
    elif args.case == "extra_resized":
        copied = pin_block(text, args.remove)
        direction = re.search(r"DIRECTION (\S+) ;", copied[0])[1]
        use = re.search(r"USE (\S+) ;", copied[0])[1]
        extra = copied[0].replace(f"PIN {args.remove}\n", f"PIN {args.extra}\n").replace(f"END {args.remove}\n", f"END {args.extra}\n")
        text = text[:copied.end()] + extra + text[copied.end():]
        new_width = width + Decimal("0.054")
        text = text.replace(size[0], f"  SIZE {new_width} BY {size[2]} ;", 1)
        expected = [
            f"CHANGED size: {width:.3f} x {height:.3f} in the table, {new_width:.3f} x {height:.3f} in the LEF",
            f"EXTRA pin {args.extra} ({direction} {use})",
            "FAIL, 2 differences",
        ]
        step(f"added pin {args.extra} as a copy of {args.remove} and widened the macro to {new_width} um")

    # Cut the file inside a pin
    elif args.case == "truncated":
        port = moved[0].index("PORT\n") + len("PORT\n")
        text = text[:moved.start() + port]
        expected = [f"FAIL, {args.out}: the file ends inside port 1 of pin {args.move}"]
        step(f"cut the LEF after the PORT line of pin {args.move}")

    # Drop a coordinate from a rectangle
    else:
        old_line = f"RECT  {' '.join(str(value) for value in box)} ;"
        short_line = f"RECT  {' '.join(str(value) for value in box[:3])} ;"
        position = moved.start() + moved[0].index(old_line)
        line_number = text.count("\n", 0, position) + 1
        text = text[:position] + short_line + text[position + len(old_line):]
        expected = [f"FAIL, {args.out} line {line_number}: RECT in pin {args.move} needs 4 numbers, found 3"]
        step(f"dropped the last coordinate of pin {args.move} on line {line_number}")

    with open(args.out, "w") as out_file:
        out_file.write(text)
    with open(args.expected, "w") as expected_file:
        expected_file.write("".join(f"pin_table: {line}\n" for line in expected))
    step(f"wrote {args.out} and {args.expected}")


if __name__ == "__main__":
    main()
