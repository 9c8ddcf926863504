# Picture of the whole block from the top's GDS, for the README
import os

import pya

layout = pya.Layout()
layout.read(os.environ["PICTURE_GDS"])
top = layout.top_cell()

# A top streamed without its channels holds only empty channel cells, so the
# channel's own GDS is read into the same layout to fill them.
channel = layout.cell("mcc_channel")
if channel.is_empty():
    layout.read(os.environ["PICTURE_CHANNEL_GDS"])

# Marker layers
# Every standard cell has a boundary shape too, so the macros get layers of
# their own, drawn over the metals.
sram_layer = layout.layer(1000, 0)
channel_layer = layout.layer(1001, 0)
sram_name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
for instance in top.each_inst():
    if instance.cell.name != "mcc_channel":
        continue
    top.shapes(channel_layer).insert(instance.bbox())
    for macro in instance.cell.each_inst():
        if macro.cell.name == sram_name:
            top.shapes(sram_layer).insert(macro.bbox().transformed(instance.cplx_trans))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-show-ruler", "false")
index = view.show_layout(layout, "", True, False)
view.max_hier()

# Layers, each drawn over the ones before it
# Solid fills keep the PNG small, since stipples over dense routing compress
# badly.
layers = [
    ("Metal3", layout.layer(30, 0), "#e05030", 0),
    ("Metal4", layout.layer(50, 0), "#40c070", 0),
    ("Metal5", layout.layer(67, 0), "#c070ff", 0),
    ("TopMetal1", layout.layer(126, 0), "#ffd24a", 0),
    ("TopMetal2", layout.layer(134, 0), "#b0b0b0", 1),
    ("SRAM", sram_layer, "#3fa7ff", 0),
    ("channel", channel_layer, "#ffffff", 1),
]
for name, layer_index, color, pattern in layers:
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if name == "channel" else 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1500"))
view.save_image(os.environ["PICTURE_FILE"], width, round(width * 2 / 3))
