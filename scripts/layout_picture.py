# Run as: klayout -zz -r scripts/layout_picture.py -rd design=F.def -rd lefs="A.lef B.lef" -rd out=F.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

width = int(globals().get("width", "600"))
height = int(globals().get("height", "900"))
view.save_image(out, width, height)
