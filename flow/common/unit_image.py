# Unit map of the routed layout
import collections
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from image import write_png

UNITS = [
    ("u_spread_array", "4e79a7"),
    ("u_window_loader", "f28e2b"),
    ("u_drive_update", "e15759"),
    ("u_stats_ingest", "76b7b2"),
    ("u_sequencer", "59a14f"),
    ("u_apb_regs", "d4b000"),
    ("u_pred_output", "b07aa1"),
    ("u_weight_table", "ff9da7"),
    ("u_reset_*", "9c755f"),
    ("clock tree", "505050"),
    ("unassigned", "c8c8c8"),
]
PIN_GROUPS = [
    ("APB pins", ("apb_", "irq"), "d4b000"),
    ("stats pins", ("stats_",), "76b7b2"),
    ("pred pins", ("pred_",), "b07aa1"),
    ("drive pins", ("drive_",), "e15759"),
    ("clock/reset pins", ("clk_", "rst_"), "000000"),
    ("scan pins", ("scan_",), "59a14f"),
]
STRAPS = [("M6 straps", "M6", None, "808080"), ("M7 VDD straps", "M7", "POWER", "8b0000"), ("M7 VSS straps", "M7", "GROUND", "00008b")]
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload", "delaybuf_")

# A 5 x 8 font, one hex byte a row, bit 4 at the left
FONT = {
    " ": "0000000000000000", "_": "000000000000001f", ".": "0000000000000c0c", "-": "0000000e00000000",
    ",": "0000000000000c04", ":": "000c0c000c0c0000", "(": "0204080808040200", ")": "0804020202040800",
    "*": "00040e1f0e040000", "/": "0001020408100000",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00", "3": "1f02040201110e00",
    "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00", "7": "1f01020408080800",
    "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "A": "0e1111111f111100", "B": "1e11111e11111e00", "C": "0e11101010110e00", "D": "1c12111111121c00",
    "E": "1f10101e10101f00", "F": "1f10101e10101000", "G": "0e11101711110f00", "H": "1111111f11111100",
    "I": "0e04040404040e00", "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00", "P": "1e11111e10101000",
    "Q": "0e11111115120d00", "R": "1e11111e14121100", "S": "0f10100e01011e00", "T": "1f04040404040400",
    "U": "1111111111110e00", "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "1111110a04040400", "Z": "1f01020408101f00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00",
    "e": "00000e111f100e00", "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000e100e011e00", "t": "08081c0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
}


# Convert a hex colour to an RGB triple
def rgb(colour):
    return numpy.array([int(colour[i:i + 2], 16) for i in (0, 2, 4)], dtype=numpy.uint8)


# Render a string as a mask, horizontal or rotated to read upwards
def text_mask(string, scale, upright=True):
    mask = numpy.zeros((8, 6 * len(string)), dtype=bool)
    for index, character in enumerate(string):
        glyph = bytes.fromhex(FONT[character])
        for row, bits in enumerate(glyph):
            for column in range(5):
                mask[row, 6 * index + column] = bool(bits & (0x10 >> column))
    mask = mask.repeat(scale, axis=0).repeat(scale, axis=1)
    return mask if upright else numpy.rot90(mask)


# Stamp a mask at a pixel position with an optional halo
def stamp(image, mask, x, y, colour, halo=None):
    height, width = mask.shape
    if halo is not None:
        grown = numpy.zeros((height + 2, width + 2), dtype=bool)
        for dy in range(3):
            for dx in range(3):
                grown[dy:dy + height, dx:dx + width] |= mask
        image[y - 1:y + height + 1, x - 1:x + width + 1][grown] = rgb(halo)
    image[y:y + height, x:x + width][mask] = rgb(colour)


# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IMAGE_ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()
print(f"unit_image: read {os.environ['IMAGE_ODB']}", flush=True)

# Size the picture with room for pin ticks and the legend
width = int(os.environ.get("IMAGE_WIDTH", "900"))
margin = 16
scale = (width - 2 * margin) / die.dx()
die_height = int(round(die.dy() * scale))
font = 2
line = 10 * font
legend_top = die_height + 2 * margin + 4
legend_rows = 6
height = legend_top + (legend_rows + 1) * line + margin
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


# Convert database coordinates to pixel columns and rows
def column(x):
    return margin + int((x - die.xMin()) * scale)


def row(y):
    return margin + int((die.yMax() - y) * scale)


# Sort the cells into units by name
unit_index = {name: index for index, (name, _) in enumerate(UNITS)}
cells = []
unit_of = []
for inst in block.getInsts():
    if inst.getMaster().getType() != "CORE":
        continue
    name = inst.getName()
    prefix = name.split(".")[0] if "." in name else ""
    if prefix.startswith("u_reset_"):
        prefix = "u_reset_*"
    if name.startswith(CLOCK_TREE_PREFIXES):
        prefix = "clock tree"
    cells.append(inst)
    unit_of.append(unit_index.get(prefix))
named = sum(unit is not None for unit in unit_of)
print(f"unit_image: {len(cells)} cells, {named} named by unit or clock tree", flush=True)

# Collect the signal nets between cells, leaving out supplies, clocks and wide fanouts
cell_index = {inst.getId(): index for index, inst in enumerate(cells)}
cell_nets = [[] for _ in cells]
net_cells = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName().startswith("clknet"):
        continue
    members = [cell_index[iterm.getInst().getId()] for iterm in net.getITerms() if iterm.getInst().getId() in cell_index]
    if len(members) < 2 or len(members) > 32:
        continue
    for member in members:
        cell_nets[member].append(len(net_cells))
    net_cells.append(members)

# Give each unnamed cell the unit of its nearest named cell, by vote among equals
clock_tree = unit_index["clock tree"]
frontier = [index for index, unit in enumerate(unit_of) if unit is not None and unit != clock_tree]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for index in frontier:
        for net in cell_nets[index]:
            for member in net_cells[net]:
                if unit_of[member] is None:
                    votes[member][unit_of[index]] += 1
    for member, counter in votes.items():
        unit_of[member] = counter.most_common(1)[0][0]
    frontier = list(votes)
unassigned = unit_index["unassigned"]
unit_of = [unassigned if unit is None else unit for unit in unit_of]
print(f"unit_image: {unit_of.count(unassigned)} cells without a named neighbour", flush=True)

# Sum cell area by unit in each pixel and smooth over three pixels
area = numpy.zeros((len(UNITS), die_height + 2 * margin, width), dtype=numpy.float32)
pixel_area = (1 / scale) ** 2
for inst, unit in zip(cells, unit_of):
    box = inst.getBBox()
    area[unit, row((box.yMin() + box.yMax()) / 2), column((box.xMin() + box.xMax()) / 2)] += box.getDX() * box.getDY() / pixel_area
smooth = numpy.zeros_like(area)
for dy in (-1, 0, 1):
    for dx in (-1, 0, 1):
        smooth += numpy.roll(numpy.roll(area, dy, axis=1), dx, axis=2)
smooth /= 9

# Colour each pixel by its main unit, full where cells fill more than 40% of it
palette = numpy.array([rgb(colour) for _, colour in UNITS], dtype=numpy.float32)
density = smooth.sum(axis=0)
main = smooth.argmax(axis=0)
strength = numpy.clip((density - 0.08) / 0.32, 0, 1)[..., None]
cell_layer = 255 - strength * (255 - palette[main])
image[:die_height + 2 * margin] = cell_layer.astype(numpy.uint8)

# Hatch the notch and every hard blockage
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    box = blockage.getBBox()
    x0, x1, y0, y1 = column(box.xMin()), column(box.xMax()), row(box.yMax()), row(box.yMin())
    patch = image[y0:y1, x0:x1]
    patch[:] = 255
    rows, columns = numpy.indices(patch.shape[:2])
    patch[(rows + columns) % 8 == 0] = rgb("a0a0a0")
    for number, label in enumerate(("notch, blocked M1 to M7", "panel timing controller")):
        mask = text_mask(label, font)
        stamp(image, mask, (x0 + x1 - mask.shape[1]) // 2, (y0 + y1) // 2 - line + number * (line + 4), "000000", "ffffff")

# Draw thin straps on M6 and M7
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for _, layer, kind, colour in STRAPS:
        if kind not in (None, net.getSigType()):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer:
                    continue
                if box.getDX() > box.getDY():
                    y = row((box.yMin() + box.yMax()) / 2)
                    image[y, column(box.xMin()):column(box.xMax()):2] = rgb(colour)
                else:
                    x = column((box.xMin() + box.xMax()) / 2)
                    image[row(box.yMax()):row(box.yMin()), x] = rgb(colour)

# Outline and label the macros
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0, x1, y0, y1 = column(box.xMin()), column(box.xMax()), row(box.yMax()), row(box.yMin())
    image[y0:y1, x0:x1] = rgb("e4e4e4")
    image[y0:y1, [x0, x1 - 1]] = rgb("303030")
    image[[y0, y1 - 1], x0:x1] = rgb("303030")
    label = inst.getName().split(".")[-2]
    mask = text_mask(label, font, upright=False)
    stamp(image, mask, (x0 + x1 - mask.shape[1]) // 2, (y0 + y1 - mask.shape[0]) // 2, "303030")

# Draw the L outline
outline = numpy.zeros(image.shape[:2], dtype=bool)
outline[margin:margin + die_height, margin:width - margin] = True
for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        outline[row(box.yMax()):row(box.yMin()), column(box.xMin()):column(box.xMax())] = False
inside = outline.copy()
inside[1:-1, 1:-1] &= outline[:-2, 1:-1] & outline[2:, 1:-1] & outline[1:-1, :-2] & outline[1:-1, 2:]
image[outline & ~inside] = 0

# Mark each pin with a tick outside its edge
for bterm in block.getBTerms():
    colour = next((colour for _, prefixes, colour in PIN_GROUPS if bterm.getName().startswith(prefixes)), "000000")
    for pin in bterm.getBPins():
        box = pin.getBBox()
        x, y = column((box.xMin() + box.xMax()) / 2), row((box.yMin() + box.yMax()) / 2)
        if box.xMin() <= die.xMin():
            image[y, margin - 11:margin - 1] = rgb(colour)
        elif box.xMax() >= die.xMax():
            image[y, width - margin + 1:width - margin + 11] = rgb(colour)
        elif box.yMin() <= die.yMin():
            image[margin + die_height + 1:margin + die_height + 11, x] = rgb(colour)
        else:
            image[margin - 11:margin - 1, x] = rgb(colour)

# Draw the legend in four columns, with the scale bar after the units
entries = [(name, colour, "box") for name, colour in UNITS] + [("50 um", "000000", "bar")]
entries += [(name, colour, "tick") for name, _, colour in PIN_GROUPS]
entries += [(name, colour, "line") for name, _, _, colour in STRAPS]
entry_width = (width - 2 * margin) // 4
scale_bar = int(50 * block.getDbUnitsPerMicron() * scale)
for number, (name, colour, kind) in enumerate(entries):
    x = margin + (number % 4) * entry_width
    y = legend_top + (number // 4) * line
    swatch = 12
    if kind == "box":
        image[y + 2:y + 14, x:x + 12] = rgb(colour)
    elif kind == "tick":
        image[y + 2:y + 14, x + 5:x + 7] = rgb(colour)
    elif kind == "line":
        image[y + 7:y + 9, x:x + 12] = rgb(colour)
    else:
        image[y + 7:y + 10, x:x + scale_bar] = rgb(colour)
        swatch = scale_bar
    stamp(image, text_mask(name, font), x + swatch + 6, y, "000000")
note = "Cells without a unit prefix take the unit of their nearest named cell."
stamp(image, text_mask(note, font), margin, legend_top + legend_rows * line, "000000")

write_png(os.environ["IMAGE_PNG"], width, height, image.tobytes())
print(f"unit_image: wrote {os.environ['IMAGE_PNG']} ({width} x {height}, {os.path.getsize(os.environ['IMAGE_PNG'])} bytes)")
