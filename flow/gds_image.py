"""Picture of a routed srsc, drawn from its GDS with the kit's layer colours:
the whole die, and a window of 40 by 20 um at its middle.

    $PYTHON_EXE flow/gds_image.py GDS LYP OUT.png [WINDOW.png]
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, lyp_file, out_file = sys.argv[1], sys.argv[2], sys.argv[3]
window_file = sys.argv[4] if len(sys.argv) > 4 else None

view = lay.LayoutView()
view.load_layout(gds_file, lyp_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_file, 1600, 820)

if window_file:
    box = view.active_cellview().cell.dbbox()
    middle = box.center()
    view.zoom_box(db.DBox(middle.x - 20, middle.y - 10, middle.x + 20, middle.y + 10))
    view.save_image(window_file, 1600, 800)
