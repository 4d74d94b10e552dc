# Small picture of a layout for the README and run records
# klayout -b -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metals and the macros' outlines only, so that the picture stays readable
# at this size
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layers.next()

view.zoom_fit()
view.save_image(png, 1200, 600)
