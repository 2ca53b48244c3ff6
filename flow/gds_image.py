"""Pictures of a routed srsc, drawn from its GDS with the kit's layer colours:
the whole die with the signal layers M2 to M7 (the supply mesh above and the
cells' own layers below hidden), and a window of 30 by 15 um in the west
logic region with M1 to M4 and the vias between them.

    $PYTHON_EXE flow/gds_image.py GDS LYP DIE.png [WINDOW.png]
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, lyp_file, out_file = sys.argv[1], sys.argv[2], sys.argv[3]
window_file = sys.argv[4] if len(sys.argv) > 4 else None

# GDS layer numbers of the kit's drawing layers
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
VIAS = {"V1": 21, "V2": 25, "V3": 35}


def show(view, layers):
    for layer in view.each_layer():
        layer.visible = layer.source_layer in layers and layer.source_datatype == 0


view = lay.LayoutView()
view.load_layout(gds_file, lyp_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

show(view, [METALS[name] for name in ("M2", "M3", "M4", "M5", "M6", "M7")])
view.zoom_fit()
view.save_image(out_file, 1600, 820)

if window_file:
    box = view.active_cellview().cell.dbbox()
    # West logic region: an eighth of the way across, a third of the way up
    x = box.left + 0.125 * box.width()
    y = box.bottom + 0.3 * box.height()
    show(view, [METALS[name] for name in ("M1", "M2", "M3", "M4")] + list(VIAS.values()))
    view.zoom_box(db.DBox(x, y, x + 30, y + 15))
    view.save_image(window_file, 1600, 800)
