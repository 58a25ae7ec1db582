# Layout picture from a DEF

import pya

# Read the DEF with the kit's LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE : 236/0"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "KEEPOUT : 237/0"
print(f"picture: reading {def_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.max_hier()
layout = view.cellview(0).layout()

# Mark the macros and flatten the cells, so that no cell frames or names are drawn
top = layout.top_cell()
macro_layer = layout.layer(pya.LayerInfo(238, 0, "MACRO"))
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macro_layer).insert(instance.bbox())
top.flatten(True)

# Draw cells, keep-outs and macros
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
styles = [
    ("KEEPOUT", 0xe08000, 1),
    ("OUTLINE", 0x4060a0, 1),
    ("MACRO", 0x70b080, 0),
]

# Draw the wiring too for a routed layout
if "routed" in globals():
    styles += [
        ("M2", 0x5080ff, 1),
        ("M3", 0x30b030, 1),
        ("M4", 0xd04040, 1),
        ("M5", 0xa050c0, 1),
        ("M6", 0x909090, 1),
    ]
for name, color, dither in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

# Write the picture
view.zoom_fit()
view.save_image(png, 1200, 1296)
print(f"picture: wrote {png}")
