#!/usr/bin/env python3
"""Hand-off LEF and GDS read back in KLayout"""

import argparse
import sys

import klayout.db as db

misses = []


def step(message):
    print(f"handoff_check_layout: {message}", flush=True)


def miss(message):
    misses.append(message)
    step(f"MISS {message}")


def read_outline(path):
    values = {}
    with open(path) as outline_file:
        for line in outline_file:
            words = line.split()
            if words:
                values[words[0]] = [int(word) for word in words[1:]]
    return values


def check_lef(path, tech, outline, ports):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech]
    layout.read(path, options)
    cell = layout.cell("kanawha_ldc")
    if cell is None:
        miss(f"no cell kanawha_ldc in {path}")
        return
    dbu = outline["dbu"][0]
    scale = dbu * layout.dbu
    x0, y0, x1, y1 = outline["die"]
    notch_x, notch_y = outline["notch"]
    expected_area = (x1 - x0) * (y1 - y0) - (x1 - notch_x) * (y1 - notch_y)

    # Read the outline, which KLayout takes from the OVERLAP layer
    outline_layer = layout.find_layer("OUTLINE")
    if outline_layer is None:
        miss("no OUTLINE layer in the LEF as read")
        return
    region = db.Region(cell.begin_shapes_rec(outline_layer)).merged()
    area = region.area() * scale * scale
    if region.count() != 1 or abs(area - expected_area) > 1:
        miss(f"outline covers {area / dbu / dbu:.1f} um2 in {region.count()} shapes, expected the L of {expected_area / dbu / dbu:.1f} um2")
    else:
        step(f"LEF outline is the L of {area / dbu / dbu:.1f} um2 with {next(region.each()).num_points()} corners")

    # Count the pin labels
    labels = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".LABEL"):
            shapes = cell.shapes(index)
            for shape in shapes.each(db.Shapes.STexts):
                labels.add(shape.text_string)
    missing = sorted(set(ports) - labels)
    if missing:
        miss(f"{len(missing)} ports without a pin label in the LEF, first {missing[0]}")
    step(f"LEF has {len(labels)} pin labels for {len(ports)} ports")

    # Check the notch for obstructions and pins
    notch_box = db.Box(*outline["notch"], x1, y1).transformed(db.ICplxTrans(scale))
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.endswith(".OBS") or name.endswith(".PIN"):
            inside = db.Region(cell.begin_shapes_rec(index)) & db.Region(notch_box)
            if not inside.is_empty():
                miss(f"{name} has shapes in the notch: {inside.bbox()}")


def check_gds(path, outline):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None or top.name != "kanawha_ldc":
        miss(f"top cell of {path} is {top.name if top else 'missing'}, expected kanawha_ldc")
        return
    dbu = outline["dbu"][0]
    x0, y0, x1, y1 = outline["die"]
    box = top.dbbox()
    if abs(box.width() - (x1 - x0) / dbu) > 1e-3 or abs(box.height() - (y1 - y0) / dbu) > 1e-3:
        miss(f"GDS extent {box.width():.3f} x {box.height():.3f} um, expected the die {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um")
    step(f"GDS top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {len(layout.layer_indexes())} layers, {layout.cells()} cells")

    # Find shapes in the notch, leaving out the die boundary
    notch_x, notch_y = outline["notch"]
    notch_box = db.DBox(notch_x / dbu, notch_y / dbu, x1 / dbu, y1 / dbu).to_itype(layout.dbu)
    empty = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        inside = db.Region(top.begin_shapes_rec_touching(index, notch_box)) & db.Region(notch_box)
        if inside.is_empty():
            empty += 1
        elif inside.area() < notch_box.area():
            miss(f"GDS layer {info} has {inside.count()} shapes in the notch")
    step(f"GDS notch: {empty} of {len(layout.layer_indexes())} layers empty, the others cover it whole (die boundary)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="netlist whose ports the LEF must have")
    parser.add_argument("--outline", required=True)
    args = parser.parse_args()

    outline = read_outline(args.outline)
    ports = []
    with open(args.netlist) as netlist:
        for line in netlist:
            words = line.replace(";", " ").split()
            if words[:1] in (["input"], ["output"], ["inout"]):
                if words[1].startswith("["):
                    high, low = (int(value) for value in words[1].strip("[]").split(":"))
                    ports += [f"{words[2]}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                else:
                    ports.append(words[1])
            if line.startswith("endmodule"):
                break

    check_lef(args.lef, args.tech_lef, outline, ports)
    check_gds(args.gds, outline)
    if misses:
        step(f"FAIL, {len(misses)} misses")
        sys.exit(1)
    step("PASS")


if __name__ == "__main__":
    main()
