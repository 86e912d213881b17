# Run as: klayout -zz -r scripts/spare_picture.py -rd design=F.def -rd lefs="A.lef B.lef" -rd out=F.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"

view = pya.LayoutView()
index = view.load_layout(design, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# SPARE CELLS
# A spare cell is about a pixel at this size, so each is drawn as a box of
# at least 1.2 um on a layer of its own above the routing.
smallest = int(1.2 / layout.dbu)
marks = pya.Region()
found = 0
for instance in top.each_inst():
    name = instance.property("name")
    if name is None or not str(name).startswith("spare_"):
        continue
    found += 1
    box = instance.bbox()
    grow_x = max(0, (smallest - box.width()) // 2)
    grow_y = max(0, (smallest - box.height()) // 2)
    marks.insert(box.enlarged(grow_x, grow_y))
if found == 0:
    raise RuntimeError(f"no spare cells in {design}")
spares = layout.layer(pya.LayerInfo(10000, 0, "spares"))
top.shapes(spares).insert(marks.merged())
print(f"SPARE PICTURE {found} spare and tie cells marked in {design}")

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
# The cells' outlines cover the core in one colour, so they and the cells'
# obstructions are hidden and the routing shows.
for layer in view.each_layer():
    if layer.source_name == "OUTLINE" or layer.source_name.endswith(".OBS"):
        layer.visible = False
    if layer.source_layer == 10000:
        layer.fill_color = 0xffff00
        layer.frame_color = 0x000000
        layer.dither_pattern = 0
        layer.width = 1
view.zoom_fit()

width = int(globals().get("width", "240"))
height = int(globals().get("height", "484"))
view.save_image(out, width, height)
