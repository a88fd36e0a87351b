# ------------------------------------------------------------------------------
# layout_image.py : PNG picture of a placed DEF, for KLayout batch mode
# ------------------------------------------------------------------------------
import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
config.lef_files += [f"{sram}/lef/{macro}.lef" for macro in os.environ["SRAM_MACROS"].split()]
config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png_file, 1200, 800, 0, 0, 0, db.DBox(), False)
