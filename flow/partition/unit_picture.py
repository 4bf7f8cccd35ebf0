import collections
import json
import sys

import klayout.db as kdb
import klayout.lay as klay

boxes_file, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(boxes_file) as handle:
    data = json.load(handle)

unit_colors = {
    "u_store_port": "#e6194b", "u_window_control": "#3cb44b", "u_address_array": "#4363d8",
    "u_window_buffer": "#f58231", "u_forward_unit": "#911eb4", "u_fingerprint_unit": "#42d4f4",
    "u_drain_unit": "#f032e6", "u_register_fold": "#9acd32", "ecc": "#ffe119",
    "clock": "#800000", "hold": "#000075", "unassigned": "#606060", "physical": "#d0d0d0",
}
spare_colors = ["#469990", "#9a6324", "#dcbeff", "#808000", "#ffd8b1", "#aaffc3", "#fabed4"]

counts = collections.Counter(cell["unit"] for cell in data["cells"])
others = sorted(set(counts) - set(unit_colors))
for index, unit in enumerate(others):
    unit_colors[unit] = spare_colors[index % len(spare_colors)]
fixed_classes = ["clock", "hold", "unassigned", "physical"]
units = [unit for unit in unit_colors if unit in counts and unit not in fixed_classes] + \
    [unit for unit in fixed_classes if unit in counts]

layout = kdb.Layout()
layout.dbu = 1.0 / data["dbu"]
top = layout.create_cell("checker_partition")
styles = []


def add_layer(name, fill, frame, hollow=False, line=0):
    layer = layout.layer(len(styles) + 1, 0, name)
    styles.append((len(styles) + 1, fill, frame, hollow, line))
    return top.shapes(layer)


# floorplan
add_layer("die", "#000000", "#000000", hollow=True, line=1).insert(kdb.Box(*data["die"]))
add_layer("core", "#909090", "#909090", hollow=True, line=1).insert(kdb.Box(*data["core"]))

# cells by unit
unit_shapes = {unit: add_layer(unit, unit_colors[unit], unit_colors[unit]) for unit in units}
for cell in data["cells"]:
    unit_shapes[cell["unit"]].insert(kdb.Box(*cell["box"]))

macro_shapes = add_layer("macro", "#ececec", "#404040", line=2)
for macro in data["macros"]:
    macro_shapes.insert(kdb.Box(*macro["box"]))
pin_shapes = add_layer("pin", "#000000", "#000000", line=1)

# Legend strip east of the die. The labels are polygons from the built-in
# font rather than text objects, so they scale with the image.
_, y1, x2, y2 = data["die"]
pitch = (y2 - y1) // 16
swatch = pitch * 6 // 10
legend_x = x2 + pitch
font = kdb.TextGenerator.default_generator()
magnification = 0.5 * pitch * layout.dbu / font.dheight()
legend_text = add_layer("legend", "#000000", "#000000")
legend_shapes = dict(unit_shapes, macro=macro_shapes, pin=pin_shapes)
# The window buffer holds only the banks, so the cells that take its colour
# are the ECC and data path logic nearest them.
labels = {
    "u_store_port": "store port", "u_window_control": "window control", "u_address_array": "address array",
    "u_window_buffer": "ECC and bank data path", "u_forward_unit": "forward unit",
    "u_fingerprint_unit": "fingerprint unit", "u_drain_unit": "drain unit", "u_register_fold": "register fold",
    "ecc": "ECC", "clock": "clock tree", "hold": "hold buffers",
}
rows = [(unit, f"{labels.get(unit, unit)} {counts[unit]}") for unit in units] + [("macro", "SRAM"), ("pin", "pin")]
for row, (name, label) in enumerate(rows):
    y = y2 - (row + 1) * pitch
    swatch_box = kdb.Box(legend_x, y, legend_x + swatch, y + swatch)
    legend_shapes[name].insert(swatch_box)
    text = font.text(label, layout.dbu, magnification)
    legend_text.insert(text.moved(legend_x + swatch + pitch // 3, y + swatch // 10))
view_box = top.bbox().enlarged(pitch // 2, pitch // 2)

# pin shapes are narrower than a pixel, so each is grown to three
pixel = view_box.width() // width + 1
for pin in data["pins"]:
    box = kdb.Box(*pin["box"])
    grow_x = max(0, (3 * pixel - box.width()) // 2)
    grow_y = max(0, (3 * pixel - box.height()) // 2)
    pin_shapes.insert(box.enlarged(grow_x, grow_y))

# the image takes the aspect ratio of die and legend together
height = max(1, round(width * view_box.height() / view_box.width()))
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, hollow, line in styles:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(kdb.DBox(view_box.to_dtype(layout.dbu)))
view.save_image(image, width, height)
print(f"unit_picture: {image}, {width} by {height}")
