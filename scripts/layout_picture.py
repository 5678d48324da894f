# Renders a placed or routed DEF with its LEFs to a small PNG for the README and runs/.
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
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1280, 640)
