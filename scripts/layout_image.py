import pya

# LAYERS
# The M8 and M9 supply meshes cover most of the block, so they and their
# vias are hidden to show the RAMs, cells and signal routing below.
hidden = {(80, 0), (85, 0), (90, 0), (95, 0)}

# A routed block shows only the layers named in show (GDS layer numbers),
# since at this scale the cells' own layers cover the wiring.
shown = {int(number) for number in show.split()} if "show" in globals() else None
colours = {20: 0x3060c0, 30: 0x30a050, 40: 0xc03030, 50: 0xe09020, 60: 0x8040b0, 70: 0x705030}

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if (node.source_layer, node.source_datatype) in hidden or (shown is not None and node.source_layer not in shown):
        node.visible = False
        view.set_layer_properties(layers, node)
    elif shown is not None and node.source_layer in colours:
        node.fill_color = node.frame_color = colours[node.source_layer]
        node.dither_pattern = 0
        view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_fit()

# IMAGE
box = view.active_cellview().cell.dbbox()
pixels_wide = int(width)
pixels_high = int(round(pixels_wide * box.height() / box.width()))
view.save_image(out_file, pixels_wide, pixels_high)
print(f"layout image: {out_file}, {pixels_wide} x {pixels_high} pixels")
