# ============================================================================
# layout_picture.py   Layout picture from a box list, KLayout batch
# ============================================================================

# Run as: klayout -b -r scripts/layout_picture.py -rd boxes=FILE -rd out=PNG -rd width=N
import pya

style = {
    "die":      (0x404040, True),
    "core":     (0x808080, True),
    "m9":       (0x302050, False),
    "blockage": (0x806000, False),
    "macro":    (0xa0a0a0, False),
    "tap":      (0x505050, False),
    "cell":     (0x3060c0, False),
    "buffer":   (0xe0a020, False),
    "payload":  (0x30c030, False),
    "occ":      (0xff3030, False),
    "spare":    (0xff40ff, False),
    "mbist":    (0x00e0e0, False),
    "pin":      (0xffffff, False),
}
order = list(style)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}

# Pins, spare cells and memory-test registers are grown so that they show
# at this scale.
for line in open(boxes):
    kind, *values = line.split()
    x0, y0, x1, y1 = map(int, values)
    if kind == "pin":
        x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
    elif kind in ("spare", "mbist"):
        x0, y0, x1, y1 = x0 - 500, y0 - 500, x1 + 500, y1 + 500
    top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
layout.write(out + ".oas")

view = pya.LayoutView()
for key, value in [("background-color", "#000000"), ("grid-visible", "false"),
                   ("text-visible", "false"), ("cell-box-visible", "false")]:
    view.set_config(key, value)
view.load_layout(out + ".oas", True)
view.max_hier()

entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    color, hollow = style[order[properties.source_layer - 1]]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if hollow else 0
    view.set_layer_properties(entry, properties)
    entry.next()

view.zoom_fit()
view.save_image(out, int(width), int(int(width) * 0.65))
