import sys

import klayout.db as db
import klayout.lay as lay

def_file, lef_list, image = sys.argv[1:4]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = open(lef_list).read().split()
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = 800
view.save_image(image, width, max(100, int(width * box.height() / box.width())))
