# Mojarra-DCE layout picture (draws doc/layout.png, which is generated and committed)
import os
import pya

boxes_path = os.environ["LAYOUT_BOXES"]
picture_path = os.environ["LAYOUT_PICTURE"]

# Colour each unit
colours = {
    "macro": 0x808080,
    "u_ingress": 0xE6194B,
    "u_state_array": 0x3CB44B,
    "u_update": 0x4363D8,
    "u_server_table": 0xF58231,
    "u_suppress": 0x911EB4,
    "u_egress": 0x42D4F4,
    "u_event": 0xF032E6,
    "u_event_fifo": 0xBFEF45,
    "other": 0xFFE119,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mojarra_dce")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0)

# Read the boxes
die = None
count = 0
with open(boxes_path) as boxes:
    for line in boxes:
        fields = line.split()
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if fields[0] == "die":
            die = pya.Box(x0, y0, x1, y1)
            continue
        unit = fields[0]
        if unit not in layers:
            unit = "other"
        top.shapes(layers[unit]).insert(pya.Box(x0 // 4, y0 // 4, x1 // 4, y1 // 4))
        count += 1
outline = layout.layer(100, 0)
top.shapes(outline).insert(pya.Box(die.left // 4, die.bottom // 4, die.right // 4, die.top // 4))
print(f"layout: {count} instances read")

# Draw it
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for unit, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(unit) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 800, 420)
print(f"layout: wrote {picture_path}")
