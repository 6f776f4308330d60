import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
kinds = {"row": 1, "cell": 2, "flop": 3, "macro": 4, "die": 5,
         "load0": 10, "load1": 11, "load2": 12, "load3": 13, "load4": 14, "outline": 15,
         "kept": 20, "wire": 21, "moved": 22, "resized": 23, "added": 24, "spare": 30, "entry": 31}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}

# shapes and image are set on the command line by klayout -rd.
with open(shapes) as stream:
    for line in stream:
        kind, *numbers = line.split()
        box = pya.DBox(*[float(number) for number in numbers])
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("layout").cell_index(), index)

colours = {"row": (0x202a38, 0x202a38, 0), "cell": (0x4f8fd0, 0x4f8fd0, 0), "flop": (0xe0a040, 0xe0a040, 0),
           "macro": (0x909090, 0x404040, 0), "die": (0xffffff, 0x000000, 1),
           "load0": (0x102040, 0x102040, 0), "load1": (0x2060a0, 0x2060a0, 0), "load2": (0x40a040, 0x40a040, 0),
           "load3": (0xe0c020, 0xe0c020, 0), "load4": (0xe03020, 0xe03020, 0),
           "outline": (0xc0c0c0, 0x000000, 1),
           "kept": (0x303848, 0x303848, 0), "wire": (0x40c0e0, 0x40c0e0, 0), "moved": (0xe0e020, 0xe0e020, 0),
           "resized": (0x40e040, 0x40e040, 0), "added": (0xff3030, 0xff3030, 0),
           "spare": (0xff40d0, 0xff40d0, 0), "entry": (0x80ff80, 0x80ff80, 0)}
for kind, number in kinds.items():
    frame, fill, hollow = colours[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
if "window" in globals():
    view.zoom_box(pya.DBox(*[float(number) for number in window.split()]))
view.save_image(image, 900, 700)
