# ECO picture from the text that eco_paths.tcl writes, for klayout -zz:
#   klayout -zz -rd shapes=FILE.txt -rd picture=FILE.png [-rd title="..."] -r scripts/eco_picture.py
# The view is the ECO's cells and rerouted wires with a margin around them.
import klayout.db as db
import klayout.lay as lay

WIDTH_PIXELS = 1200
MARGIN = 6.0
if "title" not in globals():
    title = ""

kinds = {"die": [], "memory": [], "cell": [], "eco": [], "wire": []}
with open(shapes) as source:
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in kinds or len(words) != 5:
            raise RuntimeError("eco_picture: %s line %d not understood: %s" % (shapes, number, line.strip()))
        kinds[words[0]].append(db.DBox(*(float(value) for value in words[1:5])))
if not kinds["die"] or not kinds["eco"]:
    raise RuntimeError("eco_picture: %s has no die or no ECO cell" % shapes)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layer_numbers = {}
for name, boxes in kinds.items():
    layer_numbers[name] = len(layer_numbers) + 1
    target = top.shapes(layout.layer(layer_numbers[name], 0, name))
    for box in boxes:
        target.insert(box)

focus = db.DBox()
for box in kinds["eco"] + kinds["wire"]:
    focus += box
focus = focus.enlarged(MARGIN, MARGIN) & kinds["die"][0].enlarged(1.0, 1.0)
if title:
    glyphs = db.TextGenerator.default_generator().text(title, layout.dbu, focus.height() / 40 / 0.7)
    glyphs.move(int(round(focus.left / layout.dbu)), int(round((focus.top + focus.height() / 60) / layout.dbu)))
    top.shapes(layout.layer(99, 0, "title")).insert(glyphs)
    layer_numbers["title"] = 99
    focus = focus.enlarged(0, focus.height() / 20)

style = [
    ("cell", "#c8c8c8", "#efefef", 0),
    ("memory", "#202020", "#dcdcdc", 0),
    ("die", "#000000", "#000000", 1),
    ("wire", "#1f5fbf", "#1f5fbf", 0),
    ("eco", "#d01c1c", "#d01c1c", 0),
    ("title", "#000000", "#000000", 0),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, frame, fill, hollow in style:
    if name not in layer_numbers:
        continue
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layer_numbers[name], index + 1)
    node.name = name
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height_pixels = max(200, int(round(WIDTH_PIXELS * focus.height() / focus.width())))
view.save_image_with_options(picture, WIDTH_PIXELS, height_pixels, 0, 2, 0, focus, False)
print("picture", picture, WIDTH_PIXELS, "x", height_pixels)
