#!/usr/bin/env python3
"""GDS layer census"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Layers that the seven-metal stack drops
# V9 sits on M9 alone, so a shape on it would also mean that the stack was not cut.
FORBIDDEN = ("V7", "M8", "V8", "M9", "V9")


def fail(message):
    print(f"layer_census: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"layer_census: {message}", flush=True)


def read_layer_map(path):
    if not os.path.isfile(path):
        fail(f"missing input: layer map {path} not found")
    with open(path) as map_file:
        text = map_file.read()
    entries = []
    for block in re.findall(r"<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", text, re.S):
        entries += re.findall(r"'([^']*)'", block)
    if not entries:
        fail(f"{path} holds no layer map")
    names = {}
    for entry in entries:
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            fail(f"{path}: cannot read the layer map entry '{entry}'")
        names[(int(match[2]), int(match[3]))] = match[1]
    return names


def main():
    parser = argparse.ArgumentParser(description="Count the shapes on each GDS layer and fail on any above M7")
    parser.add_argument("gds", nargs="?", default=os.path.join(ROOT, "build", "flow", "kanawha_ldc", "final.gds"))
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "KLayout", "asap7.lyt"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "signoff_cfg", "checks", "layer_census.rst"))
    arguments = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is missing: run with $PYTHON_EXE")

    # Find the GDS numbers of the dropped layers
    names = read_layer_map(arguments.map)
    forbidden = {}
    for layer in FORBIDDEN:
        numbers = {number for (number, _), name in names.items() if name.split(".")[0] == layer}
        if len(numbers) != 1:
            fail(f"the layer map gives {layer} {len(numbers)} layer numbers, expected one")
        forbidden[layer] = numbers.pop()
    step(f"read {len(names)} layer names from {arguments.map}")

    # Read the layout
    if not os.path.isfile(arguments.gds):
        fail(f"missing input: {arguments.gds} not found")
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = list(layout.each_top_cell())
    if not tops:
        fail(f"{arguments.gds} has no top cell")
    top_names = [layout.cell(index).name for index in tops]
    shown = ", ".join(top_names[:3]) + (f" and {len(top_names) - 3} more" if len(top_names) > 3 else "")
    step(f"read {arguments.gds}: {layout.cells()} cells, top {shown}")

    # Count each cell's placements in the flat layout
    occurrences = {index: 1 for index in tops}
    for index in layout.each_cell_top_down():
        count = occurrences.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            occurrences[child] = occurrences.get(child, 0) + count * instance.cell_inst.size()

    # Count the shapes on each layer
    census = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = 0
        cells = 0
        for cell_index, count in occurrences.items():
            size = layout.cell(cell_index).shapes(layer_index).size()
            if size:
                shapes += size * count
                cells += 1
        if shapes:
            key = (info.layer, info.datatype)
            previous = census.get(key, (0, 0))
            census[key] = (previous[0] + shapes, previous[1] + cells)
    if not census:
        fail(f"{arguments.gds} holds no shapes")

    # Judge the dropped layers
    misses = 0
    for layer in FORBIDDEN:
        number = forbidden[layer]
        shapes = sum(count for (gds_layer, _), (count, _) in census.items() if gds_layer == number)
        verdict = "FAIL" if shapes else "PASS"
        misses += shapes > 0
        step(f"{layer} ({number}/*) {shapes} shapes: {verdict}")

    # Write the census
    rows = []
    for (gds_layer, datatype), (shapes, cells) in sorted(census.items()):
        name = names.get((gds_layer, datatype), "")
        dropped = any(gds_layer == number for number in forbidden.values())
        rows.append((f"{gds_layer}/{datatype}", name, str(shapes), str(cells), "dropped layer" if dropped else ""))
    header = ("Layer", "Name", "Shapes", "Cells", "Note")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Layer census", "============", "",
             f"Shapes on each layer of ``{os.path.basename(arguments.gds)}``, counted flat, with the layer names",
             f"of the kit's layer map. Cells gives the number of distinct cells that draw on the layer.", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    if misses:
        lines.append(f"{misses} of the dropped layers ({', '.join(FORBIDDEN)}) hold shapes.")
    else:
        lines.append(f"No shape lies on {', '.join(FORBIDDEN[:-1])} or {FORBIDDEN[-1]}.")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    step(f"wrote {arguments.out}")
    if misses:
        fail(f"{misses} dropped layers hold shapes")
    step("PASS")


if __name__ == "__main__":
    main()
