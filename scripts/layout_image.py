# Picture of a placement from outlines: klayout -zz -r scripts/layout_image.py -rd shapes=X.txt -rd image=X.png
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
styles = {
    "die": ("#000000", 1, False),
    "core": ("#808080", 1, False),
    "macro": ("#3060c0", 1, True),
    "cell": ("#e08020", 1, True),
    "pin": ("#d00000", 3, True),
    "congestion": ("#c00060", 1, True),
}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
pin_boxes = []
with open(shapes) as source:
    for line in source:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "pin":
            # Pins are well under a pixel, so each is drawn as a 6 um square at its place.
            center = box.center()
            box = pya.Box(center.x - 3000, center.y - 3000, center.x + 3000, center.y + 3000)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (color, width, filled) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 820)
