#!/usr/bin/env python3
"""Small PNG of a placed or routed level, from its DEF and the platform's LEFs."""

import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1:3]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
# Draw every cell from its LEF, since the platform ships no GDS for the fakerams
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, False)

# Cell outlines, placement blockages and M4 and M5 pins only, since the
# supply straps and labels would cover the cells at this size
view.clear_layers()
styles = [
    ("200/0", 0x404040, 0xb0c4de, 0),
    ("31/0", 0xc0a000, 0xf0e080, 5),
    ("18/2", 0xd02020, 0xd02020, 0),
    ("20/2", 0xd02020, 0xd02020, 0),
]
for source, frame, fill, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 800
height = max(200, round(width * box.height() / box.width()))
view.save_image(image, width, height)
