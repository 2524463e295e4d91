import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
routed = len(sys.argv) > 4 and sys.argv[4] in ("routed", "close")
close = len(sys.argv) > 5 and sys.argv[4] == "close"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_DFFHQNV2X.lef"),
    os.path.join(platform, "lef", "fakeram_256x64.lef"),
]
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# a routed layout shows its metals and the SRAMs' obstructions, since the cell
# outlines and implant layers cover the whole core
wiring = {"M2": "#c8c8c8", "M3": "#7fb2e5", "M4": "#e5a04c", "M5": "#d62728", "M6": "#2ca02c", "M7": "#9467bd"}
if routed:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source.split("@")[0].strip()
        base = name.split(".")[0].split(" ")[0]
        shown = (base in wiring and "." not in name and "/0" in properties.source) or name == "M4.OBS 18/3"
        properties.visible = shown
        if base in wiring and shown and "." not in name:
            properties.fill_color = int(wiring[base][1:], 16)
            properties.frame_color = int(wiring[base][1:], 16)
            properties.dither_pattern = 0
        view.set_layer_properties(layer, properties)
        layer.next()

# a close view: the box to show, then boxes to mark, each x1,y1,x2,y2 in um
if close:
    boxes = [db.DBox(*[float(value) for value in text.split(",")]) for text in sys.argv[5:]]
    view.zoom_box(boxes[0])
    for box in boxes[1:]:
        marker = lay.Marker(view)
        marker.set(box)
        marker.color = 0x000000
        marker.frame_color = 0x000000
        marker.line_width = 3
else:
    view.zoom_fit()
view.save_image(png_file, width, width * 11 // 15)
