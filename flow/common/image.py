# Layout picture from a DEF
import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["IMAGE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_routing = False
lefdef.produce_special_routing = True

# Draw cells as outlines and keep the grid faint
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "1000"))
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(os.environ["IMAGE_PNG"], width, height)
print(f"image: wrote {os.environ['IMAGE_PNG']} ({width} x {height})")
