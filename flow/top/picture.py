import json
import sys

import klayout.db as kdb
import klayout.lay as klay

boxes_file, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(boxes_file) as handle:
    data = json.load(handle)

colors = {
    "die": "#000000", "core": "#808080", "physical": "#e8e8e8", "logic": "#4a7fd4",
    "buffer": "#31b36b", "flop": "#e0a030", "clock_gate": "#d02020", "macro": "#7a3fa0", "pin": "#000000",
}
layout = kdb.Layout()
layout.dbu = 1.0 / data["dbu"]
top = layout.create_cell("fingerprint_checker")
for number, name in enumerate(colors):
    layer = layout.layer(number + 1, 0, name)
    for x1, y1, x2, y2 in data["shapes"].get(name, []):
        top.shapes(layer).insert(kdb.Box(x1, y1, x2, y2))

# the image takes the strip's own aspect ratio
x1, y1, x2, y2 = data["shapes"]["die"][0]
height = max(1, round(width * (y2 - y1) / (x2 - x1)))
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, (name, color) in enumerate(colors.items()):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if name in ("die", "core") else 0
    properties.width = 2 if name in ("die", "core", "macro") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, width, height)
print(f"picture: {image}, {width} by {height}")
