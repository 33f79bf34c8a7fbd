import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
# wires only, since the outlines of 100,000 cells and fillers hide them
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")

# signal wires by layer and the M9 straps as outlines
colors = {
    "OUTLINE": 0x404040,
    "M2": 0x9ecae1, "M3": 0x74c476, "M4": 0xfd8d3c,
    "M5": 0x9e9ac8, "M6": 0xe7298a, "M7": 0x1b7837,
    "M9": 0x4080ff,
}
for layer in view.each_layer():
    name = layer.source.split()[0]
    layer.visible = name in colors
    if layer.visible:
        layer.frame_color = colors[name]
        layer.fill_color = colors[name]
        layer.dither_pattern = 1 if name in ("OUTLINE", "M9") else 0
        layer.width = 0 if name in ("OUTLINE", "M9") else 1

view.zoom_fit()
view.save_image(picture, int(width), int(width) // 3)
