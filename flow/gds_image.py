import sys

import klayout.lay as klay

gds, image = sys.argv[1], sys.argv[2]

# routing layers M2 to M6 by GDS number, the cells' own layers hidden
metals = {20: 0x4a7fd4, 30: 0x31b36b, 40: 0xe0a030, 50: 0xd02020, 60: 0x7a3fa0}

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()
for number, color in metals.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 700)
print(f"gds_image: {image}")
