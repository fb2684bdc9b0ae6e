# Layout picture of a GDS, for run records
# Usage: klayout -zz -r flow/picture.py -rd gds=FILE -rd png=FILE [-rd width=1600] [-rd depth=LEVELS]
#        [-rd box=X1,Y1,X2,Y2] (a window in microns)
import os

import klayout.db as db
import klayout.lay as lay

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "1600"))
depth = int(globals().get("depth", "99"))
properties = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = depth
if "box" in globals():
    box = db.DBox(*[float(value) for value in globals()["box"].split(",")])
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"picture: {png} {width} x {height}")
