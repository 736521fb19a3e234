# Placement picture

import pya

# Read the placed DEF over the kit's and the level's LEFs
# def_file, png_file, width_px and lefs come from klayout's -rd options.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Drawing {top.name} from {def_file}")

# Draw each instance as a box on the layer of its kind
# Vias of the power grid are instances too, and are left out.
picture = pya.Layout()
picture.dbu = layout.dbu
sheet = picture.create_cell(top.name)
die = picture.layer(pya.LayerInfo(100, 0, "die"))
macro_layer = picture.layer(pya.LayerInfo(101, 0, "macros"))
cell_layer = picture.layer(pya.LayerInfo(102, 0, "cells"))
pin_layer = picture.layer(pya.LayerInfo(103, 0, "pins"))
sheet.shapes(die).insert(top.bbox())
counts = {"macros": 0, "cells": 0}
for instance in top.each_inst():
    if instance.cell.name.upper().startswith("VIA"):
        continue
    if instance.cell.name.endswith(("_R", "_L", "_SL")):
        sheet.shapes(cell_layer).insert(instance.bbox())
        counts["cells"] += 1
    else:
        sheet.shapes(macro_layer).insert(instance.bbox())
        counts["macros"] += 1
# Leave out the supply pins, which are whole straps
for info in layout.layer_infos():
    if info.name.endswith(".PIN"):
        for shape in top.shapes(layout.layer(info)).each():
            if shape.bbox().area() * layout.dbu**2 < 1.0:
                sheet.shapes(pin_layer).insert(shape.bbox())
print(f"Drew {counts['macros']} macros and {counts['cells']} cells")

# Show the four drawn layers alone
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
styles = [
    ("die", "#000000", 1, 0),
    ("macros", "#808080", 9, 1),
    ("cells", "#2060c0", 0, 1),
    ("pins", "#d02020", 0, 3),
]
for name, colour, pattern, width in styles:
    for info in picture.layer_infos():
        if info.name == name:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = int(colour[1:], 16)
            properties.frame_color = int(colour[1:], 16)
            properties.dither_pattern = pattern
            properties.width = width
            properties.name = name
            view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = sheet.dbbox()
width = int(width_px)
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"Wrote {png_file}, {width} x {height} pixels")
