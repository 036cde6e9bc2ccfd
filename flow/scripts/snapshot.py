# Layout picture of a placed level
#
# klayout -zz -r flow/scripts/snapshot.py -rd layout_def=FILE.def -rd lefs="A.lef B.lef" -rd out=FILE.png
#   [-rd width=PIXELS] [-rd layers="OUTLINE M4 M5"]

import pya

view_width = int(globals().get("width", "800"))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Load the DEF with its LEFs, cells as outlines
view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show macro and cell outlines, pins and the upper metals
layout = view.cellview(0).layout()
keep = set(globals().get("layers", "OUTLINE M4 M5 M6 M7 M8 M9").split())
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    name = info.name if info else ""
    layer.visible = any(name.startswith(prefix) for prefix in keep) or "PIN" in name.upper()

# Save a small picture of the whole die
view.zoom_fit()
box = view.box()
height = int(view_width * box.height() / max(box.width(), 1e-9))
view.save_image(out, view_width, max(height, 100))
print(f"snapshot: wrote {out}")
