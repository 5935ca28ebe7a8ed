# Placement picture from a DEF: cell and macro outlines, pins, no supply wiring. With --routed,
# the signal wiring on M2 to M7 as well.
import sys
import pya

arguments = sys.argv[1:]
routed = arguments[0] == "--routed"
if routed:
    arguments = arguments[1:]
definition, picture = arguments[0], arguments[1]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = arguments[2:]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_routing = routed

view = pya.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else layer.source
    wiring = routed and name.split(".")[0] in ("M2", "M3", "M4", "M5", "M6", "M7") and "." not in name.split(" ")[0][3:]
    layer.visible = name.startswith("OUTLINE") or ".PIN" in name or wiring
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(picture, 1200, 1200)
