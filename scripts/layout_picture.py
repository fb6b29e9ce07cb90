import os
import sys

import klayout.db as db
import klayout.lay as lay

# LAYOUT
definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef",
                    "sky130_sram_2kbyte_1rw1r_32x512_8.lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"), sram]
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_routing = True
config.produce_special_routing = False

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
bounds = view.cellview(0).layout().top_cell().dbbox()
height = int(width * bounds.height() / bounds.width())
view.zoom_box(bounds.enlarged(bounds.width() * 0.01, bounds.height() * 0.01))
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height}")
