"""Render a placed or routed tex_top DEF to a small PNG with KLayout.

usage: layout_image.py DEF PNG LEF...
"""
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, True)
view.clear_layers()

# cell and macro outlines, fence regions and the top's pins; the grid is left out
layout = view.cellview(0).layout()
for name, frame, fill, pattern in (("OUTLINE", 0x305080, 0x305080, 1), ("REGIONS", 0xc03000, 0xffffff, 1),
                                   ("Metal2.PIN", 0xc03000, 0xc03000, 0), ("Metal3.PIN", 0xc03000, 0xc03000, 0)):
    info = next((layout.get_info(index) for index in layout.layer_indexes() if layout.get_info(index).name == name), None)
    if info is None:
        continue
    layer = lay.LayerPropertiesNode()
    layer.source = f"{info.layer}/{info.datatype}@1"
    layer.frame_color = frame
    layer.fill_color = fill
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 420)
