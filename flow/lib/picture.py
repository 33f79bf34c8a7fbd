import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")

# cell and macro outlines, blockages, pins and the M9 supply straps
shown = {"OUTLINE": 0x404040, "PLACEMENT_BLK": 0xf0a000, "M4.PIN": 0xd00000, "M5.PIN": 0xd00000, "M9": 0x4080ff}
for layer in view.each_layer():
    name = layer.source.split()[0]
    layer.visible = name in shown
    if layer.visible:
        layer.frame_color = shown[name]
        layer.fill_color = shown[name]
        layer.dither_pattern = 1 if name in ("OUTLINE", "M9") else 0

view.zoom_fit()
view.save_image(picture, int(width), int(width) // 3)
