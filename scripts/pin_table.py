#!/usr/bin/env python3
"""Pin table of a block LEF"""

import argparse
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation

# Table supply pins by their M7 straps alone, because the chip's grid connects to them there and the
# block's grid below M7 may change with its layout.
SUPPLY_LAYER = "M7"
SUPPLY_USES = ("POWER", "GROUND")
GRID = Decimal("0.001")
SHOWN_SHAPES = 4
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NUMBER = re.compile(r"-?\d+\.\d{3}$")


class ParseError(Exception):
    pass


def step(message):
    print(f"pin_table: {message}", flush=True)


def fail(message):
    step(f"FAIL, {message}")
    sys.exit(1)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape_key(shape):
    port, layer, *box = shape
    return (int(port), natural_key(layer), [Decimal(value) for value in box])


def shape_text(shape):
    port, layer, *box = shape
    return f"port {port} {layer} {' '.join(box)}"


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as lef_file:
            for number, line in enumerate(lef_file, 1):
                text = line.split("#", 1)[0]
                self.items.extend((token, number) for token in TOKEN.findall(text))
        self.position = 0

    def line(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return self.items[-1][1] if self.items else 0

    def done(self):
        return self.position >= len(self.items)

    def peek(self):
        return None if self.done() else self.items[self.position][0]

    def take(self, inside):
        if self.done():
            raise ParseError(f"{self.path}: the file ends inside {inside}")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def statement(self, inside):
        words = []
        while True:
            token = self.take(inside)
            if token == ";":
                return words
            words.append(token)

    def skip_to_end(self, name, inside):
        while True:
            token = self.take(inside)
            if token == "END" and self.peek() == name:
                self.take(inside)
                return


def microns(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ParseError(f"{where} has '{text}' where a number belongs")
    if value != value.quantize(GRID):
        raise ParseError(f"{where} has {text}, off the {GRID} um grid")
    return f"{value.quantize(GRID):.3f}"


def read_port(tokens, pin, port_number):
    shapes = []
    vias = 0
    layer = None
    inside = f"port {port_number} of pin {pin}"
    while True:
        line = tokens.line()
        if tokens.peek() == "END":
            tokens.take(inside)
            return shapes, vias
        words = tokens.statement(inside)
        keyword = words[0] if words else ";"

        # Keep each rectangle with its layer
        if keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                raise ParseError(f"{tokens.path} line {line}: RECT before any LAYER in pin {pin}")
            if len(words) != 5:
                raise ParseError(f"{tokens.path} line {line}: RECT in pin {pin} needs 4 numbers, found {len(words) - 1}")
            box = [microns(word, f"{tokens.path} line {line}: RECT in pin {pin}") for word in words[1:]]
            shapes.append((str(port_number), layer, *box))
        elif keyword == "VIA" and len(words) == 4:
            vias += 1
        else:
            raise ParseError(f"{tokens.path} line {line}: unparsed statement '{' '.join(words)}' in pin {pin}")


def read_pin(tokens, name):
    pin = {"direction": "-", "use": "-", "shapes": [], "vias": 0}
    ports = 0
    while True:
        line = tokens.line()
        keyword = tokens.take(f"pin {name}")
        if keyword == "END":
            end_name = tokens.take(f"pin {name}")
            if end_name != name:
                raise ParseError(f"{tokens.path} line {line}: END {end_name} closes pin {name}")
            return pin
        if keyword == "PORT":
            ports += 1
            shapes, vias = read_port(tokens, name, ports)
            pin["shapes"] += shapes
            pin["vias"] += vias
            continue
        words = tokens.statement(f"pin {name}")
        if keyword == "DIRECTION" and words:
            pin["direction"] = " ".join(words)
        elif keyword == "USE" and len(words) == 1:
            pin["use"] = words[0]
        else:
            raise ParseError(f"{tokens.path} line {line}: unparsed statement '{' '.join([keyword] + words)}' in pin {name}")


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "pins": {}}
    inside = f"macro {name}"
    while True:
        line = tokens.line()
        keyword = tokens.take(inside)
        if keyword == "END":
            end_name = tokens.take(inside)
            if end_name != name:
                raise ParseError(f"{tokens.path} line {line}: END {end_name} closes macro {name}")
            return macro
        if keyword == "PIN":
            pin_name = tokens.take(inside)
            if pin_name in macro["pins"]:
                raise ParseError(f"{tokens.path} line {line}: pin {pin_name} is defined twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            continue

        # Skip the obstructions, which the table does not hold
        if keyword == "OBS":
            while tokens.take("the obstructions") != "END":
                tokens.statement("the obstructions")
            continue
        words = tokens.statement(inside)
        if keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
            where = f"{tokens.path} line {line}: SIZE"
            macro["size"] = (microns(words[0], where), microns(words[2], where))
        elif keyword == "ORIGIN" and len(words) == 2:
            if any(Decimal(microns(word, f"{tokens.path} line {line}: ORIGIN")) != 0 for word in words):
                raise ParseError(f"{tokens.path} line {line}: ORIGIN {' '.join(words)} is not 0 0")
        elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            pass
        else:
            raise ParseError(f"{tokens.path} line {line}: unparsed statement '{' '.join([keyword] + words)}' in macro {name}")


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    ended = False
    block_keywords = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")
    named_block_keywords = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")
    simple_keywords = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                       "CLEARANCEMEASURE", "USEMINSPACING")
    while not tokens.done():
        if ended:
            raise ParseError(f"{path} line {tokens.line()}: '{tokens.peek()}' after END LIBRARY")
        line = tokens.line()
        keyword = tokens.take("the library")
        if keyword == "MACRO":
            macros.append(read_macro(tokens, tokens.take("the library")))
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            tokens.take("the library")
            ended = True
        elif keyword in block_keywords:
            tokens.skip_to_end(keyword, keyword)
        elif keyword in named_block_keywords:
            name = tokens.take(keyword)
            tokens.skip_to_end(name, f"{keyword} {name}")
        elif keyword in simple_keywords:
            tokens.statement(keyword)
        else:
            raise ParseError(f"{path} line {line}: unparsed statement starting '{keyword}'")
    if not ended:
        raise ParseError(f"{path}: no END LIBRARY, so the file is cut short")
    return macros


def table_of_macro(macro, path):
    """Pins with their tabled shapes, supply pins on the supply layer alone"""
    pins = {}
    for name, pin in macro["pins"].items():
        supply = pin["use"] in SUPPLY_USES
        if supply:
            shapes = [shape for shape in pin["shapes"] if shape[1] == SUPPLY_LAYER]
        else:
            if pin["vias"]:
                raise ParseError(f"{path}: signal pin {name} has {pin['vias']} VIA shapes, which the table cannot hold")
            shapes = pin["shapes"]
        if not shapes:
            where = f" on {SUPPLY_LAYER}" if supply else ""
            raise ParseError(f"{path}: pin {name} has no rectangle{where}")
        if len(set(shapes)) != len(shapes):
            raise ParseError(f"{path}: pin {name} has the same rectangle twice")
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": sorted(shapes, key=shape_key)}
    return {"macro": macro["name"], "size": macro["size"], "supply_layer": SUPPLY_LAYER, "pins": pins}


def read_lef_table(path, macro_name):
    step(f"reading LEF {path}")
    try:
        macros = read_lef(path)
        if macro_name:
            macros = [macro for macro in macros if macro["name"] == macro_name]
        if len(macros) != 1:
            names = f"macro {macro_name}" if macro_name else "macro"
            raise ParseError(f"{path} has {len(macros)} {names} definitions, expected one")
        macro = macros[0]
        if macro["size"] is None:
            raise ParseError(f"macro {macro['name']} in {path} has no SIZE")
        if not macro["pins"]:
            raise ParseError(f"macro {macro['name']} in {path} has no pins")
        table = table_of_macro(macro, path)
    except (OSError, ParseError) as error:
        fail(error)
    describe(table, f"LEF {path}")
    return table


def describe(table, source):
    supply = sum(pin["use"] in SUPPLY_USES for pin in table["pins"].values())
    shapes = sum(len(pin["shapes"]) for pin in table["pins"].values())
    step(f"{source}: macro {table['macro']}, size {' x '.join(table['size'])}, "
         f"{len(table['pins'])} pins ({len(table['pins']) - supply} signal, {supply} supply), {shapes} rectangles")


def read_table(path):
    step(f"reading table {path}")
    table = {"macro": None, "size": None, "supply_layer": None, "pins": {}}
    try:
        with open(path) as table_file:
            lines = table_file.read().split("\n")
    except OSError as error:
        fail(error)
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path} line {number}"
        if fields[0] == "macro" and len(fields) == 2 and table["macro"] is None:
            table["macro"] = fields[1]
        elif fields[0] == "size" and len(fields) == 3 and table["size"] is None and all(NUMBER.match(f) for f in fields[1:]):
            table["size"] = (fields[1], fields[2])
        elif fields[0] == "supply_layer" and len(fields) == 2 and table["supply_layer"] is None:
            table["supply_layer"] = fields[1]
        elif fields[0] == "pin" and len(fields) == 10 and fields[4].isdigit() and all(NUMBER.match(f) for f in fields[6:]):
            name, direction, use = fields[1:4]
            pin = table["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if (pin["direction"], pin["use"]) != (direction, use):
                fail(f"{where}: pin {name} has another direction or use than on its first line")
            shape = tuple(fields[4:])
            if shape in pin["shapes"]:
                fail(f"{where}: pin {name} has the same rectangle twice")
            pin["shapes"].append(shape)
        else:
            fail(f"{where}: unparsed line '{line}'")
    for key in ("macro", "size", "supply_layer"):
        if table[key] is None:
            fail(f"{path} has no {key} line")
    if not table["pins"]:
        fail(f"{path} has no pins")
    for pin in table["pins"].values():
        pin["shapes"].sort(key=shape_key)
    describe(table, f"table {path}")
    return table


def write_table(table, path, lef_path, origin):
    with open(lef_path, "rb") as lef_file:
        digest = hashlib.sha256(lef_file.read()).hexdigest()
    lines = [
        f"# Pin table of {table['macro']}, written by scripts/pin_table.py from {origin}",
        f"# ({lef_path.rsplit('/', 1)[-1]}, SHA-256 {digest}).",
        "# Do not edit this file. Write it again with scripts/pin_table.py LEF --write TABLE.",
        f"# Supply pins keep only their rectangles on {table['supply_layer']}. Coordinates are in um.",
        "# Columns of a pin line: pin, name, direction, use, port, layer, x_low, y_low, x_high, y_high",
        f"macro\t{table['macro']}",
        f"size\t{table['size'][0]}\t{table['size'][1]}",
        f"supply_layer\t{table['supply_layer']}",
    ]
    for name in sorted(table["pins"], key=natural_key):
        pin = table["pins"][name]
        for shape in pin["shapes"]:
            lines.append("\t".join(["pin", name, pin["direction"], pin["use"], *shape]))
    with open(path, "w") as table_file:
        table_file.write("\n".join(lines) + "\n")
    step(f"wrote {path}")


def shape_list(shapes):
    if not shapes:
        return "none"
    text = ", ".join(shape_text(shape) for shape in shapes[:SHOWN_SHAPES])
    if len(shapes) > SHOWN_SHAPES:
        text += f" and {len(shapes) - SHOWN_SHAPES} more"
    return text


def compare(table, lef_table):
    """Differences of the LEF from the table, one line each"""
    lines = []
    if lef_table["macro"] != table["macro"]:
        lines.append(f"CHANGED macro: {table['macro']} in the table, {lef_table['macro']} in the LEF")
    if lef_table["size"] != table["size"]:
        lines.append(f"CHANGED size: {' x '.join(table['size'])} in the table, {' x '.join(lef_table['size'])} in the LEF")
    names = sorted(set(table["pins"]) | set(lef_table["pins"]), key=natural_key)
    for name in names:
        old = table["pins"].get(name)
        new = lef_table["pins"].get(name)
        if new is None:
            lines.append(f"MISSING pin {name} ({old['direction']} {old['use']})")
            continue
        if old is None:
            lines.append(f"EXTRA pin {name} ({new['direction']} {new['use']})")
            continue
        for key in ("direction", "use"):
            if old[key] != new[key]:
                lines.append(f"CHANGED pin {name} {key}: {old[key]} in the table, {new[key]} in the LEF")
        if old["shapes"] != new["shapes"]:
            removed = [shape for shape in old["shapes"] if shape not in new["shapes"]]
            added = [shape for shape in new["shapes"] if shape not in old["shapes"]]
            lines.append(f"CHANGED pin {name} rectangles: {shape_list(removed)} in the table, {shape_list(added)} in the LEF")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", help="macro to table when the LEF holds several")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="TABLE", help="write the table of the LEF")
    mode.add_argument("--compare", metavar="TABLE", help="compare the LEF with a table and fail on any difference")
    parser.add_argument("--origin", default="the LEF", help="what the LEF is, for the table's header")
    args = parser.parse_args()

    lef_table = read_lef_table(args.lef, args.macro)

    # Write the table and read it back
    if args.write:
        write_table(lef_table, args.write, args.lef, args.origin)
        differences = compare(read_table(args.write), lef_table)
        if differences:
            fail(f"{args.write} does not read back as written: {differences[0]}")
        step(f"PASS, {args.write} reads back with {len(lef_table['pins'])} pins")
        return

    # Compare the LEF with the table
    table = read_table(args.compare)
    if table["supply_layer"] != SUPPLY_LAYER:
        fail(f"{args.compare} keeps supply rectangles on {table['supply_layer']}, this script on {SUPPLY_LAYER}")
    differences = compare(table, lef_table)
    step(f"compared {len(lef_table['pins'])} pins of the LEF with {len(table['pins'])} of the table")
    for line in differences:
        step(line)
    if differences:
        fail(f"{len(differences)} differences")
    step(f"PASS, the LEF has the pins and size of {args.compare}")


if __name__ == "__main__":
    main()
