import fnmatch
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
options.lefdef_config.produce_inst_names = True

source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# clock nets are the ones that the tree marked USE CLOCK, since the reader keeps names but not
# uses; the tree builder's leaf nets are left out, or their wires hide the cells
clock_nets = set()
net_start = re.compile(r"^\s*- (\S+)")
with open(layout) as text:
    for line in text:
        if line.startswith("NETS"):
            break
    name = None
    for line in text:
        if line.startswith("END NETS"):
            break
        found = net_start.match(line)
        if found:
            name = found.group(1).replace("\\", "")
        if "+ USE CLOCK" in line and name and "_leaf_" not in name:
            clock_nets.add(name)
if not clock_nets:
    raise RuntimeError(f"layout_picture: {layout} has no net marked USE CLOCK")

picture_layout = pya.Layout()
picture_layout.dbu = source.dbu
canvas = picture_layout.create_cell(top.name)
layers = {
    name: picture_layout.layer(number, 0)
    for number, name in enumerate(["die", "cells", "macros", "power", "clock", "legend", "labels"], start=1)
}

# die and standard cells; fillers and taps are left out so that the cell area shows its density
die = top.bbox()
canvas.shapes(layers["die"]).insert(die)
macro_names = macros.split()
skipped = skip.split()
macro_count = 0
for instance in top.each_inst():
    name = instance.cell.name

    # the reader places every via as an instance of a cell of its own
    if name.startswith("VIA") or any(fnmatch.fnmatch(name, pattern) for pattern in skipped):
        continue
    if name not in macro_names:
        canvas.shapes(layers["cells"]).insert(instance.bbox())
        continue
    box = instance.bbox()
    canvas.shapes(layers["macros"]).insert(box)
    macro_count += 1

    # labels as in the macro map: low and high data macro and tag macro of each way
    path = " ".join(str(value) for key, value in source.properties(instance.prop_id)) if instance.prop_id else ""
    way = re.search(r"\[(\d+)\]", path)
    half = re.search(r"\.(low|high)\.", path)
    if way:
        label = (half.group(1)[0].upper() if half else "T") + way.group(1)
        text = pya.Text(label, pya.Trans(box.center().x, box.top - die.height() // 20))
        text.halign = pya.HAlign.HAlignCenter
        canvas.shapes(layers["labels"]).insert(text)
if macro_count == 0:
    raise RuntimeError(f"layout_picture: no instance of {macros} in {layout}")

# clock wires on every layer, supply straps on the layers asked for
power_layers = power.split()
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.datatype != 0:
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net") if shape.prop_id else None
        if net in clock_nets:
            canvas.shapes(layers["clock"]).insert(shape)
        elif net in ("VDD", "VSS") and info.name in power_layers:
            canvas.shapes(layers["power"]).insert(shape)

# legend under the die
unit = die.height() // 16
x = die.left
y = die.bottom - 2 * unit
legend = [("macros", "SRAM macros"), ("cells", "standard cells"), ("clock", "clock tree"),
          ("power", "supply straps " + "/".join(power_layers))]
for layer, text in legend:
    canvas.shapes(layers[layer]).insert(pya.Box(x, y, x + unit, y + unit))
    label = pya.Text(text, pya.Trans(x + unit * 3 // 2, y + unit // 2))
    label.valign = pya.VAlign.VAlignCenter
    canvas.shapes(layers["legend"]).insert(label)
    x += die.width() // len(legend)

view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.clear_layers()

# the last entry is drawn on top
style = [
    ("die", 0x000000, 0xffffff, 1, 1),
    ("cells", 0xe8c888, 0xe8c888, 0, 0),
    ("macros", 0x202020, 0x707070, 0, 2),
    ("power", 0x2c7bb6, 0x2c7bb6, 5, 1),
    ("clock", 0xd7191c, 0xd7191c, 0, 1),
    ("labels", 0xffffff, 0xffffff, 1, 0),
    ("legend", 0x202020, 0x202020, 1, 0),
]
for name, frame, fill, dither, line in style:
    entry = pya.LayerPropertiesNode()
    entry.source = f"{list(layers).index(name) + 1}/0"
    entry.frame_color = frame
    entry.fill_color = fill
    entry.dither_pattern = dither
    entry.width = line
    view.insert_layer(view.end_layers(), entry)

view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(int(width) * (die.height() + 3 * unit) / die.width()) + 20)
print(f"layout_picture: {macro_count} macros, {len(clock_nets)} clock nets, {picture}")
