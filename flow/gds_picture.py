# Layout picture of a GDS (klayout -zz -r flow/gds_picture.py -rd gds=... -rd out=... -rd width=...
# [-rd hide=80,90,...], GDS layer numbers left out of the picture, such as the top supply layers)
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
hidden = set()
try:
    hidden = {int(number) for number in hide.split(",") if number}
except NameError:
    pass
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.source_layer in hidden:
        properties.visible = False
        view.set_layer_properties(iterator, properties)
    iterator.next()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)
