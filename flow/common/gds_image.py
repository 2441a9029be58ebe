"""Layout picture from a GDS"""

import sys

import klayout.lay as lay

# Draw the routing layers M3 to M7, each in one solid colour.
# M1 and M2 hold mostly the rails, which would cover the cell rows.
COLOURS = [(30, 0x4f7fbf), (40, 0x3fa34d), (50, 0xe08a2b), (60, 0x8e5bb5), (70, 0xc8302c)]

gds, png = sys.argv[1:3]
width = 900

# Load the layout on a white ground without grid, texts or cell frames
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, True)
view.clear_layers()
for number, colour in COLOURS:
    layer = lay.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)
view.max_hier()

# Draw the die and nothing around it
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"gds_image: wrote {png} ({width} x {height})", flush=True)
