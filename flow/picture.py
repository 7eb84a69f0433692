# ============================================================================
# picture.py : PNG of a placed DEF for the run records
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

definition, layers, picture = sys.argv[1:4]
lefs = sys.argv[4:]

# Cells as LEF abstracts, since no GDS is streamed before routing
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True

layout = db.Layout()
layout.read(definition, options)

view = lay.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(layers)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 760)
