"""Layout picture from a GDS, drawn by KLayout with the kit's layer colours.

Usage: $PYTHON_EXE flow/image_gds.py GDS PNG [WIDTH]

Stands in for flow/image.tcl where OpenROAD's save_image fails (GUI-0078, seen on the
machine of runs p41 and t36, offscreen and under Xvfb). The picture is the whole GDS,
every level of hierarchy, fitted to WIDTH pixels (1600 unless given) at the layout's
aspect ratio.
"""
import os
import sys

import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) == 4 else 1600
layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(gds) or not os.path.isfile(layers):
    sys.exit(f"image_gds: {gds if not os.path.isfile(gds) else layers} is missing")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
box = view.cellview(0).cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
if not os.path.isfile(png):
    sys.exit(f"image_gds: {png} was not written")
print(f"image_gds: wrote {png}, {width} x {height} pixels")
