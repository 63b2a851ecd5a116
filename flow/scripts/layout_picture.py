import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# device layers, the cell boundary and the supply mesh would hide the routing
hidden = [int(layer) for layer in hide.split(",")]
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer in hidden:
        node.visible = False
        view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(png, 600, 580)
