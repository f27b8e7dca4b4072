# Slice layout picture
#
# klayout -zz -r flow/anser_slice/picture.py -rd boxes=BOXES -rd png=PNG -rd width=800

import pya

# Drawing order and colours, background first
kinds = [
    ("outline", 0xffffff, 0x000000, 1),
    ("strip", 0xfff2cc, 0xd6b656, 1),
    ("tap", 0xd9d9d9, 0xd9d9d9, 0),
    ("logic", 0x9dc3e6, 0x9dc3e6, 0),
    ("buffer", 0xf4b183, 0xf4b183, 0),
    ("flop", 0x70ad47, 0x70ad47, 0),
    ("clock_gate", 0xc00000, 0xc00000, 0),
    ("macro", 0x7f7f7f, 0x404040, 0),
    ("strap_M5", 0xb4a7d6, 0xb4a7d6, 0),
    ("strap_M6", 0xe6b8b7, 0xe6b8b7, 0),
    ("pin", 0x000000, 0x000000, 0),
]

# Read the boxes into one layer a kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("anser_slice")
layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(kinds)}
count = 0
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))
        count += 1
print(f"read {count} boxes")

# Turn a tall outline a quarter turn, north to the left, to fit a wide picture
if top.bbox().height() > top.bbox().width():
    top.transform(pya.Trans(pya.Trans.R90))
    print("turned a quarter turn, north to the left")

# Draw the kinds in order
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for index, (name, fill, frame, pattern) in enumerate(kinds):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Write the picture at the requested width
box = layout.top_cell().dbbox()
width = int(globals().get("width", 800))
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height} px")
