import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
routed = len(sys.argv) > 4 and sys.argv[4] in ("routed", "close", "spares")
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
        if close:
            shown = shown and base in ("M2", "M3", "M4")
        properties.visible = shown
        if base in wiring and shown and "." not in name:
            properties.fill_color = int(wiring[base][1:], 16)
            properties.frame_color = int(wiring[base][1:], 16)
            properties.dither_pattern = 0
        view.set_layer_properties(layer, properties)
        layer.next()

# A close view marks the wires of the named nets and the cells named after
# them, and shows the box around them. The nets' wires are read from the DEF
# with the ECO's own parser.
if close:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import eco_window

    names = sys.argv[5].split(",")
    cells = sys.argv[6].split(",") if len(sys.argv) > 6 else []
    widths = eco_window.read_widths(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    text, parts = eco_window.split_sections(def_file)
    shapes = []
    for statement in eco_window.statements(parts["NETS"][2]):
        name = statement.split()[1]
        if name in names:
            for layer, items in eco_window.parse_net(statement)[3]:
                shapes.extend(box for box in eco_window.element_boxes(layer, items, widths, None)
                              if not box[0].startswith("via"))
    for statement in eco_window.statements(parts["COMPONENTS"][2]):
        words = statement.split()
        if words[1] in cells:
            x, y = int(words[words.index("(") + 1]), int(words[words.index("(") + 2])
            shapes.append(("cell", x, y, x + 324, y + 270))
    if not shapes:
        sys.exit(f"no wires of {sys.argv[5]} in {def_file}")
    view.zoom_box(db.DBox(min(box[1] for box in shapes) / 1000 - 1, min(box[2] for box in shapes) / 1000 - 1,
                          max(box[3] for box in shapes) / 1000 + 1, max(box[4] for box in shapes) / 1000 + 1))
    markers = []
    for box in shapes:
        marker = lay.Marker(view)
        markers.append(marker)
        marker.set(db.DBox(box[1] / 1000, box[2] / 1000, box[3] / 1000, box[4] / 1000))
        marker.color = 0x000000
        marker.frame_color = 0x000000
        marker.line_width = 3 if box[0] == "cell" else 2
elif len(sys.argv) > 4 and sys.argv[4] == "spares":
    # a box around each spare group, read from the DEF's components
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import eco_window

    text, parts = eco_window.split_sections(def_file)
    groups = {}
    for statement in eco_window.statements(parts["COMPONENTS"][2]):
        words = statement.split()
        if words[1].startswith("spare_g") and "(" in words:
            x, y = int(words[words.index("(") + 1]), int(words[words.index("(") + 2])
            groups.setdefault(words[1].split("_")[1], []).append((x, y))
    if not groups:
        sys.exit(f"no spare cells in {def_file}")
    view.zoom_fit()
    markers = []
    for places in groups.values():
        marker = lay.Marker(view)
        markers.append(marker)
        marker.set(db.DBox(min(x for x, y in places) / 1000 - 1.0, min(y for x, y in places) / 1000 - 1.0,
                           max(x for x, y in places) / 1000 + 2.0, max(y for x, y in places) / 1000 + 1.3))
        marker.color = 0x000000
        marker.frame_color = 0x000000
        marker.line_width = 3
else:
    view.zoom_fit()
view.save_image(png_file, width, width * 11 // 15)
