# Layout picture from a DEF (klayout -zz, with layout, lefs, png and optionally width and style given by -rd)
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_resolution_mode = 1

# The design is flattened so that the view draws shapes only, without a frame and a name
# for each of the 50,000 cell instances.
design = pya.Layout()
design.read(layout, options)
top = design.top_cell()
top.flatten(-1, True)

view = pya.LayoutView()
view.show_layout(design, True)
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# Cells by flavour (their threshold-implant layer), macros (their M4 obstruction) and the M9
# straps, which are drawn hollow so that the placement shows through.
colours = {
    "LVTN.OBS": "#a0a0a0",
    "SLVTN.OBS": "#d02020",
    "RVTN.OBS": "#20a040",
    "M4.OBS": "#3060c0",
    "M9": "#20a0a0",
}
hollow = {"M9"}

# A routed layout is drawn by its signal layers instead (-rd style=routed).
if globals().get("style") == "routed":
    colours = {
        "M2": "#4060d0",
        "M3": "#30a050",
        "M4": "#e09020",
        "M5": "#9040c0",
        "M6": "#c0b020",
        "M7": "#d03030",
        "M4.OBS": "#3060c0",
    }
    hollow = set()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = design.get_info(properties.layer_index()).name
    if name in colours:
        properties.visible = True
        properties.fill_color = int(colours[name][1:], 16)
        properties.frame_color = int(colours[name][1:], 16)
        properties.dither_pattern = 1 if name in hollow else 0
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

# The picture keeps the die's aspect ratio. Its width is given as -rd width=..., else 1600 pixels.
view.zoom_fit()
box = top.dbbox()
pixels_wide = int(globals().get("width", 1600))
view.save_image(png, pixels_wide, int(pixels_wide * box.height() / box.width()))
