# ==========================================================================
# layout_image.py
# Small PNG of a placed DEF for the run records
# ==========================================================================

# klayout -zz -r flow/layout_image.py -rd def_file=DEF -rd lef_files=A.lef,B.lef -rd out=PNG

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)

# The die outline would cover the cells, and the names would cover all.
outline = layout.find_layer(db.LayerInfo(20, 0, "OUTLINE"))
layout.top_cell().shapes(outline).clear()
for cell in layout.each_cell():
    for layer_index in layout.layer_indexes():
        shapes = cell.shapes(layer_index)
        for text in list(shapes.each(db.Shapes.STexts)):
            shapes.erase(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

# Cell and macro outlines, the macros' Metal4 supply columns and the pins
colours = {
    "OUTLINE": 0xff7fa8e0,
    "Metal4": 0xffd09040,
    "Metal2.PIN": 0xffd02020,
    "Metal3.PIN": 0xffd02020,
}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name not in colours:
        continue
    props = lay.LayerProperties()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    props.fill_color = colours[info.name]
    props.frame_color = colours[info.name]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(out, 800, 580)
