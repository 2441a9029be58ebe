"""GDS from the routed DEF and the kit's cell layouts"""

import argparse
import os
import re
import sys

import klayout.db as db


def step(message):
    print(f"stream_gds: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the platform's layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the platform's layer map.
    # The LEFs are given by absolute path, because a relative one counts from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]

    # Leave out the placement blockages, which the reader would draw on a device layer
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_blockages = False
    layout = db.Layout()
    step(f"reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        step(f"the DEF has no cell {arguments.top}")
        return 1

    # Empty the cells that the LEF abstracts made, keeping the vias, and read the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        step(f"reading {path}")
        layout.read(path)

    # Keep the top cell's tree alone
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(arguments.top)
    final_top.copy_tree(layout.cell(arguments.top))

    # Stop on a cell without layout, unless allowed, and on an orphan
    errors = 0
    signal_vias = sum(1 for instance in final_top.each_inst() if re.fullmatch(r"(?:VIA_)?VIA\d\d.*", instance.cell.name))
    step(f"{signal_vias} instances of the technology LEF's vias in {arguments.top}")
    if signal_vias == 0:
        step("ERROR the top cell holds none of the technology LEF's vias, so the LEF was not read")
        errors += 1
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in final.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                step(f"{cell.name} has no layout and stays a black box")
            else:
                step(f"ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != arguments.top and cell.parent_cells() == 0:
            step(f"ERROR {cell.name} is an orphan")
            errors += 1

    if errors:
        step(f"{errors} errors, {arguments.out} not written")
        return 1
    final.write(arguments.out)
    step(f"wrote {arguments.out} with {sum(1 for _ in final.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
