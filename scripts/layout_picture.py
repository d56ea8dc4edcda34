# Renders a placed or routed DEF to a PNG for the README and the run records.
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=DESIGN.def -rd png=OUT.png -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_path if False else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# outlines only: cells and macros as boxes, wires and pins left out
for layer in view.each_layer():
    layer.visible = layer.source_name == "OUTLINE" or layer.source.startswith("OUTLINE")
    layer.frame_color = 0x1f4e9c
    layer.fill_color = 0x9db7e0
    layer.dither_pattern = 0

view.zoom_fit()
view.save_image(png, 1200, 760)
