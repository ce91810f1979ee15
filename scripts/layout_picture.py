# Layout picture from a DEF or GDS, for klayout -zz:
#   klayout -zz -rd layout=FILE -rd picture=FILE.png [-rd lefs="A.lef B.lef"] [-rd box="X0 Y0 X1 Y1"] \
#     [-rd layers="M4 M5 M6"] \
#     -r scripts/layout_picture.py
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
if layout.endswith(".def"):
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()

# Only the named layers, for example the routing layers of a routed DEF
if "layers" in globals() and layers:
    shown = set(layers.split())
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = node.source.split("@")[0].split(" ")[0] in shown or node.name in shown
        view.set_layer_properties(iterator, node)
        iterator.next()

# A box in microns zooms in, for example on a memory pin channel.
if "box" in globals() and box:
    left, bottom, right, top = (float(value) for value in box.split())
    view.zoom_box(db.DBox(left, bottom, right, top))
else:
    view.zoom_fit()
view.save_image(picture, 1200, 300)
print("picture", picture)
