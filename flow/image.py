# Layout picture
# Renders a placed DEF with its LEF views to a PNG, since OpenROAD's own save_image
# needs a display that this machine lacks
import pya

lefs = lefs.split()
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

layout = view.active_cellview().layout()
box = layout.top_cell().dbbox()
width = int(width)
height = max(200, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print("Wrote", out, width, "x", height)
