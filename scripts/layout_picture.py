# Renders a DEF with its LEFs to a small PNG for the README and runs/, power straps above M4 hidden.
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

# Hide the upper grid
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "VIA4", "VIA5", "VIA6", "VIA7", "VIA8")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_name.split(".")[0].split("/")[0] in hidden or node.name in hidden:
        node.visible = False
    layers.next()

view.zoom_fit()
view.save_image(out, 1000, 500)
