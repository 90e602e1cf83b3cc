import os
import pya

build = os.environ["FLOW_BUILD"]
stage = os.environ["PICTURE_STAGE"]

# unit colours, grouped as the floorplan groups them
colors = {
    "u_geometry": 0x2E7D32,
    "g_lane.u_lane": 0x66BB6A,
    "u_update_xbar": 0xF9A825,
    "g_bank.u_update": 0xFF8F00,
    "g_bank.u_sram": 0xFFB74D,
    "u_gn_accum": 0x1565C0,
    "u_solver": 0x6A1B9A,
    "u_sequencer": 0xAB47BC,
    "u_start_port": 0xD81B60,
    "u_result_port": 0xD81B60,
    "u_tile_store": 0x00838F,
    "u_meas_store": 0x00838F,
    "g_tile.u_sram": 0x4DD0E1,
    "g_meas.u_sram": 0x4DD0E1,
    "u_regfile": 0x6D4C41,
    "u_ring_node": 0x6D4C41,
    "u_mbist": 0x8D6E63,
    "u_mbist_log": 0x8D6E63,
    "u_core_reset": 0x6D4C41,
    "u_ring_reset": 0x6D4C41,
    "other": 0x9E9E9E,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("rsm")
layers = {}
labels = []
die = None
with open(f"{build}/picture.txt") as text:
    for line in text:
        fields = line.split()
        name = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        box = pya.DBox(x0, y0, x1, y1)
        if name == "die":
            die = box
            name = "die"
        elif name.startswith("macro:"):
            labels.append((name[6:], box))
            name = "macro"
        elif name not in colors:
            name = "other"
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[name]).insert(box)
for text_value, box in labels:
    top.shapes(layers["macro"]).insert(pya.DText(text_value, box.center().x, box.center().y))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "60")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "rsm"
for name, layer_index in layers.items():
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    if name == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 2
    elif name == "macro":
        properties.fill_color = 0xCFD8DC
        properties.frame_color = 0x37474F
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(20, 20))
view.save_image(f"{build}/layout_{stage}.png", 900, 660)
