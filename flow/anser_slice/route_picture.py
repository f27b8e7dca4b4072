# Routed slice picture
#
# klayout -zz -r flow/anser_slice/route_picture.py -rd boxes=BOXES -rd png=PNG -rd width=800

import pya

# Panels from west to east, north up: cells, lower wires, upper wires
cell_kinds = {
    "tap": 0xd9d9d9,
    "logic": 0x9dc3e6,
    "buffer": 0xf4b183,
    "flop": 0x70ad47,
    "clock_gate": 0xc00000,
}
wire_panels = [
    [("M2", 0x4472c4), ("M3", 0x70ad47)],
    [("M4", 0xed7d31), ("M5", 0x7030a0), ("M6", 0xc00000)],
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("anser_slice_route")
styles = []


def layer(name, color):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, color))
    return index


outline_layer = layer("outline", 0x000000)
macro_layer = layer("macro", 0x7f7f7f)
cell_layers = {kind: layer(kind, color) for kind, color in cell_kinds.items()}

# Read the cell boxes and the outline
items = []
outline = None
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "outline":
            outline = box
        items.append((kind, box))
gap = outline.width() // 12
step = outline.width() + gap


# Draw the outline and macros into a panel
def frame(offset):
    shift = pya.Trans(offset, 0)
    top.shapes(outline_layer).insert(pya.Box(outline).transformed(shift))
    for kind, box in items:
        if kind == "macro":
            top.shapes(macro_layer).insert(box.transformed(shift))


# Fill the cells panel
frame(0)
for kind, box in items:
    if kind in cell_layers:
        top.shapes(cell_layers[kind]).insert(box)

# Fill the wire panels
for number, panel in enumerate(wire_panels, start=1):
    offset = number * step
    frame(offset)
    for name, color in panel:
        target = layer(name, color)
        count = 0
        for kind, box in items:
            if kind == f"wire_{name}":
                top.shapes(target).insert(box.moved(offset, 0))
                count += 1
        print(f"panel {number}: {count} {name} wires")

# Draw the layers in order
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, color in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if number == 1 else 0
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
