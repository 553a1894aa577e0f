# Rottnest-RSC placement picture, drawn by KLayout in batch mode

import pya

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("rsc")
styles = [
    ("die", 0x000000, 0xffffff, 1),
    ("cell", 0x8890a8, 0xb8c0d8, 0),
    ("reserve", 0x308030, 0x90d890, 5),
    ("macro", 0x203080, 0x6078d0, 9),
    ("macro_pin", 0xe08000, 0xffa000, 0),
    ("pin", 0xc00000, 0xff2020, 0),
    ("clock", 0x008080, 0x00c0c0, 0),
    ("hold", 0x806000, 0xe0b000, 0),
    ("scan", 0x800080, 0xe000e0, 0),
    ("spare", 0xc03000, 0xff5020, 0),
    ("drc", 0xff0000, 0xff0000, 0),
]
layers = {name: picture.layer(number + 1, 0) for number, (name, _, _, _) in enumerate(styles)}

# Read the shapes, scaled from database units, and thicken pins so that they show
scale = 1.0
for line in open(shapes):
    kind, *numbers = line.split()
    if kind == "units":
        scale = int(numbers[0]) / 1000.0
        continue
    x0, y0, x1, y1 = (round(int(value) / scale) for value in numbers)
    box = pya.Box(x0, y0, x1, y1)
    if kind in ("pin", "macro_pin", "scan", "spare", "drc"):
        box = box.enlarged(300, 300)
    canvas.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(picture, False)
for name, frame, fill, pattern in styles:
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.source_cellview = 0
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1300, 1650)
print("wrote " + png)
