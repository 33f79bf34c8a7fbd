#!/usr/bin/env python3
"""usage: handoff_gds.py GDS LEF LYT TOP"""
import re
import sys

import klayout.db as db


def main():
    gds, lef, lyt, top = sys.argv[1:5]
    faults = []

    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", open(lef).read(), re.M)
    layer_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", open(lyt).read(), re.S)
    if not size or not layer_map:
        print(f"FAIL handoff_gds: no SIZE in {lef} or no LEF/DEF layer map in {lyt}")
        return 1
    expected = {}
    # V9 lies above the top layer of the block
    for name, layer, datatype in re.findall(r"'([MV]\d) : (\d+)/(\d+)'", layer_map.group(1)):
        if name != "V9":
            expected[name] = (int(layer), int(datatype))

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells: {' '.join(tops)}")
    if tops != [top]:
        faults.append(f"top cells are {', '.join(tops)}, not {top} alone")
    cell = layout.cell(top)
    if cell is None:
        print(f"FAIL handoff_gds: {gds} has no cell {top}")
        return 1

    box = cell.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    print(f"FIGURE gds_width_um {box.width():.3f}")
    print(f"FIGURE gds_height_um {box.height():.3f}")
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        faults.append(f"outline {box.width():.3f} x {box.height():.3f} um, the abstract's {width:.3f} x {height:.3f} um")

    present = {(info.layer, info.datatype) for info in layout.layer_infos()}
    for name, number in sorted(expected.items()):
        if number not in present:
            faults.append(f"no layer {number[0]}/{number[1]}, which the platform's map gives {name}")
    print(f"FIGURE gds_layers {len(present)}")

    for fault in faults:
        print(f"FAIL handoff_gds: {fault}")
    if faults:
        return 1
    print("PASS handoff_gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
