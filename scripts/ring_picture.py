# ------------------------------------------------------------------------------
# ring_picture.py   Picture of the core ring's TopMetal2 sides at the south edge
# ------------------------------------------------------------------------------
#
# klayout -zz -r scripts/ring_picture.py -rd gds=GDS -rd png=OUT.png
#
# Shows TopMetal1, TopVia2 and TopMetal2 of the final GDS around the middle of
# the south side of the core ring, where release 1.0's two 10 um TopMetal2
# sides stood 3 um apart, with a 10 um scale bar drawn in the picture.

import pya

# Window in um: the middle of the south ring, core from y = 453.6 up
WINDOW = (1213.68, 412.0, 1273.68, 462.0)
SHOWN = {(126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2"}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.cellview(0).layout()

for (layer, datatype), name in SHOWN.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise RuntimeError(f"{name} ({layer}/{datatype}) not in {gds}")

colours = {(126, 0): 0x6a5acd, (133, 0): 0x202020, (134, 0): 0xe08030}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    key = (props.source_layer, props.source_datatype)
    if key in colours:
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 0 if key == (133, 0) else 5
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(iterator, props)
    iterator.next()

# Scale bar: 10 um, on a layer of its own, below the ring
bar_layer = layout.layer(255, 0)
top = layout.top_cell()
top.shapes(bar_layer).insert(pya.DBox(WINDOW[0] + 5.0, WINDOW[1] + 2.0, WINDOW[0] + 15.0, WINDOW[1] + 3.0))
bar = pya.LayerPropertiesNode()
bar.source = "255/0"
bar.fill_color = 0x000000
bar.frame_color = 0x000000
bar.dither_pattern = 0
view.insert_layer(view.end_layers(), bar)

view.zoom_box(pya.DBox(*WINDOW))
view.max_hier()
view.save_image(png, 600, 500)
