# ==========================================================================
# route_image.py  KLayout picture of the routed oban_simd GDS
# ==========================================================================

import klayout.db as db
import klayout.lay as lay

# Signal layers in the platform's GDS numbers, lowest drawn first. M1
# holds the cell rails and would cover everything else.
metals = [
    ("M2", 20, 0x1f77b4),
    ("M3", 30, 0x2ca02c),
    ("M4", 40, 0xff7f0e),
    ("M5", 50, 0xd62728),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.clear_layers()

outline = lay.LayerPropertiesNode()
outline.source = "235/0"
outline.name = "outline"
outline.frame_color = 0x000000
outline.fill_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

for name, number, colour in metals:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 1300)
