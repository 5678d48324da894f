# Renders a DEF with its LEFs to a small PNG for the README and runs/: macros and the routes on M4 to M7, the supply mesh and the crowded lower layers hidden.
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd out=FILE.png -rd lefs="A.lef B.lef ..."
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Only the routes and macro shapes on M4 to M7 are drawn. Cell outlines,
# implants and the lower layers would cover the core in one colour, and M8
# and M9 hold only the supply mesh.
shown = ("M4", "M5", "M6", "M7", "V4", "V5", "V6")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    base = node.source_name.split(" ")[0].split(".")[0].split("/")[0]
    node.visible = base in shown
    layers.next()

view.zoom_fit()
view.save_image(out, 1000, 500)
